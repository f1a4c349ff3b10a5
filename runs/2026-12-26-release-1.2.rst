Release 1.2: clock trees designed from the floorplan
====================================================

Release 1.2 lays out both levels again with clock trees drawn by the layout scripts from the floorplan, for
insertion delay and clock power. The function is that of release 1.1 with the ID register at 0x5A520102,
and the sign-off benches are the locked release 1.1 benches. The release run is one ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of commit f54cd78 with the locked files beside it, at 6 threads.
It is not signed off: 4 of 14 steps failed.

::

   build-zrf_quad pass, build-zrf_top pass, equiv-zrf_quad pass, equiv-zrf_top pass
   run-zrf_quad   SIGNOFF OPEN zrf_quad (27 passed; open: goals)
   run-zrf_top    SIGNOFF FAIL zrf_top (25 passed; failed: slack, clocks, electrical, goals; open: levels)
   flat-timing    FAIL (func and bist at ss: setup -0.404 ns)
   clock-report   FAIL (rule 5: a top register's clock pin at 206 ps at typical)
   reset-xcheck, collar-check, floorplan-checks, exceptions-check, scan-shift-zrf_quad,
   scan-shift-zrf_top pass

The specification derives both trees (section Clock tree). ``signoff run --release`` was not run at either
level, since the release bars allow nothing open. The figures below are from this run unless a row names
another.

The quad's tree
---------------

Two root buffers stand at the quad's ``core_clk`` pin, each over the taps of its half of the core. Each part
of a register group (ring slots, engines, mask stores) takes a clkbuf_16 tap over at most ten loads within
450 um. The 19 clock gates are copied so that each copy drives at most twelve leaves within 350 um (27 gates
and copies in all), the 674 registers without a gate hang from delay cells that stand in for the gate, and
229 leaves (clkbuf_8, clkbuf_4 where the load is small) drive at most 22 registers each. The equivalence
check proves the copies register by register (``cloned_gates: allow`` with paired registers), and
sign-off's own equivalence and RTL checks passed on them.

Nine trees were laid out and judged by partial sign-off runs (slack, clocks, power, goals), each changing
one thing for a measured cause. Only a tree that failed another bar came under the clock power of 2.514 mW:

=====  ============================================  =====  ====  ======  =======  =======  ======  =====  ============================
tree   change                                        gates  taps  leaves  latency  clock    power   skew   register slew at typical,
                                                                          (ns)     (mW)     (mW)    (ns)   and what failed
=====  ============================================  =====  ====  ======  =======  =======  ======  =====  ============================
1      copies over three leaves, leaves sized for    71     13    238     2.140    2.995    9.939   0.50   336 ps; slew
       balance
2      copies over six leaves, clkbuf_4 leaves       47     9     278     2.096    2.855    9.853   0.61   186 ps; slew, port skew
3      no copies                                     19     7     278     2.691    2.538    9.601   1.65   190 ps; latency, slew, skew
4      leaves of 24 within 150 um                    27     8     200     2.189    2.486    9.474   0.88   159 ps; slew, port skew
5      leaves bounded by load, delays behind gates   43     6     250     2.101    2.823    9.771   0.25   142 ps; gate pins 258 ps
6      gates over 350 um, one tap a group            37     5     229     2.124    2.598    9.531   0.38   137 ps; gate pins 264 ps
7      taps of ten loads within 450 um               37     11    229     2.285    2.754    9.754   0.34   135 ps; latency
8      two root buffers                              37     11    229     2.005    2.790    9.732   0.33   136 ps
9      copies over twelve leaves (released)          27     11    229     2.144    2.676    9.676   0.43   140 ps
=====  ============================================  =====  ====  ======  =======  =======  ======  =====  ============================

The gate pins' slews of trees 5 and 6 come from the clock report of a full run and from the flow's timing
at typical. The gated path sets the mean, and it comes under 2.2 ns only with gate copies and short taps,
whose cells switch on every clock. In the release run the quad drew 2.675 mW of clock power and 9.671 mW in
all, over 1.1's 2.514 and 9.505 mW; both goals stay on the pending list. The supply connection at the clock
stage (commit d82fc05) moved the quad's layout a little against tree 9: 9.676 to 9.671 mW, setup +0.746 to
+0.730 ns.

The top's tree
--------------

``core_clk`` and ``scan_clk`` stand in the gap between ``u_mask_q1_b`` and ``u_mask_q2_b``, with
``u_core_clock_mux`` beside them. The root climbs the gap (routed: 645 um on met4) to the spine; buffers at
the top of the climb drive the spine trunk both ways and the north trunk through the channel between
``u_quad1`` and ``u_quad2``, kept to met4 and met5 (a trunk net routes on met5 along the strip and drops on
met4, for instance 427 um and 236 um). Trunk buffers stand at most 450 um apart, and each pair of quads
takes its taps from a buffer of its own at the pair's midpoint; the quad pins arrived at 2.50 to 2.54 ns in
the clock stage's estimate.

Each clock gate drives leaves over its own registers, stands at their centre and is made sdlclkp_4. The
registers and gates fall into four bands and sixteen columns, 69 branches, each with a branch buffer at the
centre of its leaves (476 leaves in all), fed from the trunk through delay cells and clkbuf_8 repeaters
along its way. The tree builder draws only the fabric tree. The branches were balanced against a quad pin
plus the quad's insertion delay of 2.046 ns (target 4.563 ns) and came to 4.39 to 4.69 ns in the estimate;
``scan_clk`` reaches the fabric mux through four clkbuf_8 and two delay cells (4.32 ns against 4.34 ns).

The top took these layouts, each answering what the one before showed in a partial or full run:

=============================================  ====================================================================
layout                                         what it showed
=============================================  ====================================================================
tree builder under designed branches           1,190 core tree stages against 900, fanout-one chains, an SRAM
(full run of 417dc53)                          clock pin at 193 ps at typical, power 220.13 mW
own leaves, eight columns a strip              branch nets at 0.76 ns slew at ss
sixteen columns, delay cells largest first     717 designed cells; branch nets at 0.69 ns, a leaf of two
                                               registers 500 um apart at 246 ps, one register 1.19 ns early
gates and branch buffers at their leaves'      setup -0.27 to -0.75 ns, the east quad pins 0.33 ns late under
centre                                         long branch wires on the trunk
delay cells spread along each branch's way     a gated branch 2,000 um wide (gates moved after the columns)
four bands, gates first (run of 8ec15c5)       a delay cell driving 151 fF (2.13 ns), hold -0.27 ns in bist
                                               at ss into an SRAM, one register 1.0 ns late
repeaters spread, delays beside the branch     slack passed (+0.261, +0.090 ns); 50 pins at up to 1.43 ns
(release run of e401c81)                       where delay cells drove back along the way, 49 clock pins up to
                                               156 ps at typical, port skew 0.78 ns, power 221.65 mW
each delay cell beside what it drives          this release run
(release run of f54cd78)
=============================================  ====================================================================

Release 1.1 against 1.2
-----------------------

The 1.1 column is from the release 1.1 record and the clock tree record; the tree figures of 1.1 (buffers,
clock wire) were counted here on a rebuild of commit d3c75cc (``make zrf_quad`` and ``make zrf_top``, the
top being the 1.0 layout whose tree 1.1 kept) with ``scripts/clock_picture.py`` and the power report of a
partial quad run. Insertion is the late arrival at ss with the mission derates.

====================================  ========================  ========================
figure                                release 1.1               release 1.2
====================================  ========================  ========================
quad clock_latency_ns                 2.458                     2.148
quad insertion at ss in flat timing   not recorded              4.835 / 5.044 / 5.278
(min / mean / max, from the top pin)
quad skew (sign-off)                  0.123 ns                  0.413 ns
quad clock-pin slew, typical          121 ps                    139 ps (gate pins 133 ps)
quad tree                             536 buffers, 19 gates     2 roots, 11 taps, 229 leaves, 27 gates
                                                                and copies, 31 delay cells
quad clock wire                       46,628 um                 40,269 um
quad clock power                      2.514 mW                  2.675 mW
quad power                            9.505 mW                  9.671 mW
quad setup, hold                      +0.727, +0.109 ns         +0.730, +0.088 ns
quad utilization, cell area           71.6%                     71.2%, 175,647 um2
top clock_latency_ns                  7.33                      4.913
top registers at ss                   6.66 / 6.905 / 7.15       4.528 / 4.966 / 5.516
(min / mean / max)
top register skew                     0.481 ns                  0.989 ns
top levels below the mux              15 to 19                  7 to 12 (9.1 mean)
core tree stages                      1,078                     899 (207 branch delay cells and
                                                                repeaters, 21 behind gates)
top clock wire                        112,643 um                118,271 um
top clock-pin slew, typical           123 ps                    206 ps
top clock power                       16.14 mW                  16.31 mW
top power                             219.55 mW                 220.80 mW
top setup, hold                       +0.857, +0.096 ns         -0.403, +0.074 ns
static IR drop, top                   1.298%                    1.304%
top cell area, utilization            315,880 um2, 60.72%       320,631 um2, 60.81%
cells, synthesis                      quad 13,582, top 10,072   quad 13,711, top 10,050
====================================  ========================  ========================

Flat timing across both levels, on the sign-off netlists and parasitics (``scripts/flat_timing``):

======  ======  ==========================  ==========================
mode    corner  release 1.1                 release 1.2
======  ======  ==========================  ==========================
func    ss      setup +0.856, hold +0.265   setup -0.404, hold +0.400
func    ff      setup +3.620, hold +0.109   setup +3.541, hold +0.074
bist    ss      setup +0.856, hold +0.265   setup -0.404, hold +0.400
bist    ff      setup +3.620, hold +0.096   setup +3.541, hold +0.074
shift   ss      setup +18.301, hold +0.370  setup +18.049, hold +0.443
shift   ff      setup +18.948, hold +0.096  setup +18.852, hold +0.088
======  ======  ==========================  ==========================

Estimate and result
-------------------

The clock tree record estimated, from the west pin, a balanced tree of about 718 buffers with the top's
registers at about 6.0 ns, and the plan of this release expected the mean top register near 4.7 ns from the
gap. The result is 4.966 ns with 899 stages: the branches' delay cells and repeaters (207) and the gate
copies are what the estimate did not count, and they are what keeps the top's registers level with the
quads' (4.966 against 5.044 ns mean).

Worst paths
-----------

The failing setup path runs from ``u_collar_mask_q1_b.fail_addr_q[0]`` at the south edge to
``u_regs.bridge_rdata[0]`` in the register block, 13.844 ns of arrival against the period: the launch
register's clock arrives 4.879 ns after the edge and the capture register's 4.624 ns, so the balance of
the two bands costs this path 0.26 ns on a route that crosses the die. The release run of e401c81 kept
+0.261 ns on the same path family; the placement moves with each change of the tree.

Not reached, and what was not run
---------------------------------

- The top is not signed off. Its failing items are on the pending list with their figures: setup at ss in
  func and bist (-0.403 ns, two endpoints), 16 register clock pins over 150 ps at typical (worst 205 ps,
  ``u_track_in.off_capture1_q[4]``, south edge), 8 data pins over the 0.5 ns slew limit at ss (worst
  0.572 ns), power 220.80 mW and clock power 16.31 mW over 1.1's 219.55 and 16.14 mW. Flat timing and the
  clock report fail on the same setup path and clock-pin slew.
- The quad meets its latency target (2.148 ns) and every check but its two power goals, which nine trees
  did not reach at that latency.
- The top meets its latency target (4.913 ns, 1.1: 7.33), the 900-stage rule (899), and rules 1, 3 and 4
  of the clock report; the quad meets all five rules.
- ``signoff run --release`` was not run, since the bars allow nothing open. Releases 1.0 and 1.1 were not
  signed off again in this session; their layouts were rebuilt from commit d3c75cc for the tree counts above.
- The metal-only release change (minor 3, ``make release-trial``) passed on the layout of commit 417dc53
  (script of commit 21c219e): bit 0 moved with no router violation, the frozen check with base_layers passed
  (7 of 7), and the ID read 0x5A520103. On the layout of this run it fails: bit 0 moved with no router
  violation, but the router's cure of antennas at the end of the route put a diode (``ANTENNA_237``) where
  two fill cells stood, so the frozen check found 9 base-layer changes (6 of 7 passed) and the trial stopped
  before the ID read. A second try with the router told to cure antennas with metal bridges alone added the
  same diode; that try ran on a rebuild of the layout at 4 threads and was not kept. The change in metal is
  open for this layout.
- The flow's extraction gave a net across the channel between two quads 35% less capacitance than
  sign-off's (0.153 against 0.237 pF); the routed repair counts slews against 0.42 ns and repairs with a
  35% margin for that, and 8 pins still came over.

Commands
--------

::

   git clone /work/main r6 && ln -s BUILD r6/build && cd r6
   make signoff SIGNOFF_ARGS=--record
   make image DESIGN=zrf_top; make image DESIGN=zrf_quad      # pictures, reduced with convert -resize
   scripts/clock_picture.py build/zrf_top/08_finish.def runs/zrf_top_clock.png --width 700 \
     --lef build/zrf_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
     --lef build/zrf_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef --lef build/zrf_quad/zrf_quad.lef
   scripts/clock_picture.py build/zrf_quad/08_finish.def runs/zrf_quad_clock.png --width 400
