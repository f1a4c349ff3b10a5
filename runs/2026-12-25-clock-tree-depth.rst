Core clock tree depth of zrf_top, release 1.0
=============================================

The release top (``build/zrf_top/08_finish.def``, md5 620bdcc9aa0fd01baaf737ed047edaf7) brings
``core_clk`` to its registers 6.66 to 7.15 ns after the pin at ss_100C_1v60, with the mission derates,
through 15 to 19 tree buffers below ``u_core_clock_mux``. A typical path is that of
``u_core_reset_sync.stage2_q``, which arrives at 6.788 ns through 17 buffers, nine of them with a fanout
of one. This run measures where that depth comes from, on the sign-off layout and parasitics of the
release, and estimates what a tree laid out from the floorplan would give. Nothing in the design or the
build was changed.

Every arrival below is the late rise arrival at ss with the mission derates (cells and nets 1.05 late),
timed on ``layout/final.odb`` and ``parasitics/ss_100C_1v60.spef`` of the release sign-off with the quad's
slow Liberty view, as the sign-off times the top. "Levels" counts the clock buffers below the root mux.
The pin buffer ``clkbuf_0_core_clk`` and the mux together take 0.585 ns.

The tree as built
-----------------

The core tree holds 1,078 clock buffers: the 1,060 that the tree builder made (``CTS-0018``) and the 18
``sram_clock_buffer`` cells. The 29 buffers of the fabric tree make up the 1,089 of the final netlist.
Counting every buffer that drives a sink, the core tree has 804 leaf drivers, and 166 of its buffers drive
one load. 133 of those 166 drive a net shorter than 100 um (16 um on average), so they cover no distance
and branch nowhere. Each adds a stage of 0.27 ns on average.

=====  =======  ==========  ======  ============  ============
level  buffers  fanout one  leaves  one feeding   mean output
                                    one buffer    arrival (ns)
=====  =======  ==========  ======  ============  ============
1      1        1           0       1             1.082
2      1        1           0       1             1.726
3      1        0           0       0             2.324
4      2        1           0       1             2.780
5      3        2           0       2             3.136
6      4        3           1       3             3.482
7      5        2           0       2             3.820
8      10       7           0       7             4.106
9      14       8           4       4             4.488
10     16       11          0       11            4.880
11     21       19          0       19            5.157
12     23       18          0       18            5.415
13     29       14          0       14            5.763
14     59       17          1       17            6.249
15     327      14          272     9             6.811
16     350      23          324     6             6.874
17     153      20          146     2             6.916
18     45       4           43      0             7.002
19     13       1           13      0             7.067
=====  =======  ==========  ======  ============  ============

Above level 15 the tree is thin: 189 buffers at levels 1 to 14 carry the clock down to the leaves, and
104 of them have a fanout of one. The fanout-one buffers form 107 chains (77 single, 13 of two, 11 of three, two each of
four, five and six). The longest two each hold six buffers within 130 to 141 um and add 1.35 ns and
1.49 ns. One of them (``clkbuf_9_9_0`` to ``clkbuf_14_33__f``, at x = 3,000 um) feeds the east-most
registers of ``u_result_merge``.

The 4,921 top registers on the core tree (5,066 with the fabric's 145) arrive as follows:

=============  =========
arrival (ns)   registers
=============  =========
6.65 to 6.70   82
6.70 to 6.75   201
6.75 to 6.80   623
6.80 to 6.85   922
6.85 to 6.90   752
6.90 to 6.95   684
6.95 to 7.00   431
7.00 to 7.05   555
7.05 to 7.10   540
7.10 to 7.15   131
=============  =========

The mean is 6.905 ns, the top registers' skew is 0.481 ns, and 1,607, 2,131, 775, 323 and 85 of them
sit at 15 to 19 levels. On average, a register's path passes 7.5 fanout-one buffers (2.77 ns). Of these,
the ones on short nets account for 1.10 ns. The 0.862 ns of the release record is the skew over all 20,275
sinks of the flat clock report, the SRAM clock pins and the registers inside the quads included.

Balance against the quads
-------------------------

The quads' clock pins stand at level 9, and each path to them passes five or six fanout-one buffers:

=======  ======  ============  ======  ==============  ================  ==========
pin      x (um)  arrival (ns)  slew    path through    routed on the     wire delay
                                       the buffers     path's nets (um)  (ns)
                                       (um)
=======  ======  ============  ======  ==============  ================  ==========
u_quad0  883     4.395         0.174   2,682           3,887             0.165
u_quad1  1,573   4.549         0.145   2,953           4,570             0.177
u_quad2  2,262   4.431         0.158   3,238           4,365             0.174
u_quad3  2,951   4.398         0.168   3,152           4,096             0.170
=======  ======  ============  ======  ==============  ================  ==========

The top registers arrive 6.905 − 4.443 = 2.46 ns after the mean quad pin. That gap is the quads' inside
insertion delay. The slow view gives 2.58 ns (the quad's own mean arrival of 2.458 ns with the 1.05
derate), and in the flat clock report the quads' registers arrive 2.32 to 2.45 ns after their pins. The
top registers are therefore held at the quad pins' arrival plus the quads' inside delay, and the quad
pins themselves arrive late.

To separate the two, the top's tree builder was run again on the release placement (``03_place.odb``)
with the flow's options, in three ways. It was run as released, with the quads' clock tree path taken out
of their slow and fast views, and with the quads' clock pins taken off the net. Arrivals come from
placement estimates, which read about 0.4 ns below the routed figures. Nothing was saved.

================  =======  ======  ==============  ==================  ==============
quad pins         buffers  depth   top registers   top register        quad pins
                           (CTS)   (ns)            levels, mean        (ns)
================  =======  ======  ==============  ==================  ==============
as released       1,060    11-21   6.38 to 6.58    15 to 19, 16.0      4.09 to 4.13
no insertion      1,137    12-16   5.11 to 5.39    10 to 14, 11.5      5.18 to 5.22
off the net       1,102    12-16   5.21 to 5.36    10 to 14, 11.6      none
================  =======  ======  ==============  ==================  ==============

The replay reproduced the release tree exactly (1,060 buffers, 809 leaves, latency 3,890.1 to
6,262.4 ps). Balancing against the quads therefore costs the top registers about 1.2 to 1.3 ns and 4.4
levels, and it makes no difference to the buffer count. With no insertion delay, the quads' registers
would arrive about 2.4 ns after the top's, so this version is no usable tree. It only shows the cost of
the balance. The remaining 5.2 to 5.3 ns, at 10 to 14 levels, is the depth that the tree builder gives
4,921 registers spread over 3.29 mm when it works from the west pin.

Route to the far quad
---------------------

Wire is not what makes the tree slow. Along any path the wire adds 0.17 to 0.20 ns, and the buffers add
the rest. The paths, however, wander. The first three buffers below the mux run east along y = 620 um to
x = 1,644 um, so ``u_quad0`` (883 um from the pin) is reached by going out to the middle of the die and
back west over four more buffers. That path is 2,682 um long. The east-most registers (x = 3,270 um)
arrive at 6.82 ns over 3,554 um of path. Registers in every 500 um band of x have on average 3,590 to
4,310 um of path and 5,190 to 6,860 um of routed net behind them, for a die 3,290 um wide. The core tree
has 110,486 um of routed wire (met3 40,270, met4 26,033, met2 23,225, met1 19,799, met5 1,161) and
20.99 pF of extracted wire capacitance at ss.

A tree from the floorplan (estimate)
------------------------------------

The tree was drawn from the floorplan and timed with the same timer (estimate):

- a clkbuf_16 at the pin
- a met5 trunk along y = 650 um, with a clkbuf_16 every 550 um (six in all, 3,059 um)
- two clkbuf_16 taps in each of eight 411 um columns, one for the groups north of the trunk and one for
  those south of it
- a clkbuf_16 sub-tap for every four branches
- 90 clkbuf_16 branch buffers over groups of at most eight leaves (500 to 600 um across)
- 411 leaf buffers (clkbuf_8 above six sinks, clkbuf_4 below) over groups of at most 20 registers or
  SRAM clock pins within 200 um half-perimeter, formed by bisection of the register locations in the
  release DEF
- a clkbuf_8 on the trunk below each quad clock pin

Delay cells balance the tree. Each tap and quad tap takes clkdlybuf4s50_1 cells (0.82 ns each at ss),
and each branch takes clkbuf_4 stages (0.25 ns) for the remainder. They bring every quad pin to the
latest one and every register to that pin plus 2.58 ns.

The estimate rests on these assumptions. The tree starts at the mux output, with the measured 0.585 ns
and 0.133 ns slew. Each net is a rectilinear spanning tree over its pins, cut into pieces of 50 um or
less. The RC per um comes from the release's own ss extraction of its clock nets: 0.177 fF and 3.35 ohm
on leaf nets (met1 and met2 with their vias) and 0.199 fF and 0.71 ohm on upper nets. The met5 trunk takes
0.20 fF and 0.05 ohm per um. That capacitance lies between a fit of the release's few met5 clock wires
(0.25 fF) and the platform's correlated value scaled to ss (0.17 fF). The 40 clock gates are left out,
and their registers count as sinks of the leaves. No leaf was balanced inside itself.

==========================  ===============  ===============  ===============
figure at ss                release          floorplan tree,  floorplan tree,
                            (measured)       unbalanced       balanced
==========================  ===============  ===============  ===============
quad clock pins (ns)        4.395 to 4.549   1.853 to 3.583   3.295 to 3.467
top registers (ns)          6.664 to 7.145   2.270 to 5.086   5.237 to 6.158
top registers, mean (ns)    6.905            3.854            5.965
top skew, all (ns)          0.481            2.816            0.921
top skew, 1% to 99% (ns)    0.440            none             0.464
levels below the mux        15 to 19         5 to 10          9 to 15
clock buffers               1,078            558              718 (160 delay)
worst slew, registers (ns)  0.199            0.254            0.254
worst slew, SRAMs (ns)      0.303            0.311            0.311
==========================  ===============  ===============  ===============

The balanced tree keeps 2.56 ns between the mean quad pin and the mean top register. It saves about
1.0 ns at the quad pins and 0.9 ns at the top registers, and it uses 360 fewer buffers. The far quad
bounds what any tree from the west pin can give. Six trunk stages of 0.44 ns each reach ``u_quad3`` no
earlier than 3.4 to 3.6 ns. Add the quads' 2.58 ns, and the top registers cannot arrive before about
6.0 ns at ss. Further gains therefore need either skewed quad clocks (which moves the balance onto the
spine paths between neighbouring quads), a shallower tree inside the quad, or a ``core_clk`` pin nearer
the middle of the die.

Clock power (estimate)
----------------------

In the sign-off power table (tt, workload activity), the 1,078 buffers of the core tree draw
15.64 mW (6.48 mW internal, 9.16 mW switching). That is most of the 17.48 mW taken by every clkbuf and
clkinv cell, whose count of 3,724 includes the repair's 1,235 clkbuf_1 and 513 clkinv on data nets.
The 166 fanout-one buffers draw 1.92 mW, and the 133 of them on short nets 1.13 mW. Removing the
balancing chains can save about that much.

The timer, at tt with every clock net at the clock's rate, gives 17.7 mW for the balanced floorplan tree
(16.7 mW unbalanced). However, the same method gives only 8.66 mW for the release tree, against
15.64 mW in the sign-off table. The power figures of this estimate are therefore not comparable with the
release, and the estimate is not used for a power claim. Both trees drive about 19 pF of wire and 8.4 pF
of register clock pins at tt. Switching power is set by those loads, so a tree from the floorplan is
expected to save little more than the internal power of the buffers that it leaves out (estimate,
about 1 to 2 mW).

Commands
--------

The scripts lie in the run's own work folder, outside the repository, and ``$(PNR_RUN)`` is the
place-and-route command that tools/flow.mk gives::

   openroad -no_splash -no_init -threads 4 -exit tree_dump.tcl          # walk and arrivals, ss
   NO_DERATE=1 openroad ... tree_dump.tcl                                # the same without derates
   python3 clock_wires.py                                                # DEF lengths, SPEF R and C
   python3 tree_analysis.py                                              # levels, chains, paths
   openroad ... quad_latency.tcl                                         # quad pin paths, full clock
   VARIANT=release|no_insertion|no_quads DESIGN=zrf_top STAGE=cts ... \
     $(PNR_RUN) cts_trial.tcl                                          # tree builder replays, 4 threads
   python3 design_tree.py design                                        # floorplan tree, unbalanced
   NAME=design CORNER=slow openroad ... design_tree.tcl
   LEVEL=tap python3 padding.py design_slow.tsv design_taps.tsv 2.58 0.824 0.25
   LEVEL=branch python3 padding.py stage_a_slow.tsv stage_a_taps.tsv 2.58 100 0.25
   python3 design_tree.py balanced 1.0 padding_balanced.tsv
   NAME=balanced CORNER=slow openroad ... design_tree.tcl
   NAME=balanced_tt CORNER=typical openroad ... design_tree.tcl         # power, wire C x 0.922

The walk starts at the ``core_clk`` port and passes through buffers, the mux and the clock gates. It
takes ``arrival_max_rise`` and ``slew_max`` at every pin, as the clock report does. In the replays, the
SRAM clock pins leave the net before the tree is built, as in the flow, and the ``no_insertion`` views
are copies of the quad Liberty with both clock tree path tables set to zero.

Not covered
-----------

- Everything under "A tree from the floorplan" is an estimate. It was not placed, legalized, routed or
  extracted, the clock gates were left out, and the local trees were not balanced inside a branch.
- The tree builder replays use placement estimates, not routed parasitics.
- The power method disagrees with the sign-off table on the release tree (8.66 against 15.64 mW), so no
  power saving is claimed beyond the measured draw of the fanout-one buffers.
- Hold, the ff corner and the shift mode were not examined for any of the trees.
