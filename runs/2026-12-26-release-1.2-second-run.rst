Release 1.2: second release run
===============================

The first release 1.2 run (commit f54cd78, record ``2026-12-26-release-1.2.rst``) left the top with a
setup miss, clock-pin and data slews over their limits and power over release 1.1. This record covers the
changes of the top's layout that followed and the second release run, one ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of commit 65cce83 with the locked files beside it, at 6 threads.
It is not signed off: 3 of 14 steps failed.

::

   build-zrf_quad pass, build-zrf_top pass, equiv-zrf_quad pass, equiv-zrf_top pass
   run-zrf_quad   SIGNOFF OPEN zrf_quad (27 passed; open: goals)
   run-zrf_top    SIGNOFF OPEN zrf_top (29 passed; open: levels)
   flat-timing    pass (every mode at ss and ff)
   clock-report   FAIL (tree pins inside the quads over the 0.5 ns slew limit when timed flat)
   reset-xcheck, collar-check, floorplan-checks, exceptions-check, scan-shift-zrf_quad,
   scan-shift-zrf_top pass

The quad's layout is that of the first run (the same flow and sources; its sign-off figures are equal to
the last digit). The top passes every check of its own, and reads OPEN only because the level below it is
open. ``signoff run --release`` was not run at either level, since the release bars allow nothing open.
The figures below are from this run unless a row names another.

The clock report failed in the first run too, on the same 740 tree pins inside the quads, besides the
clock-pin slew of the top; the first record named only the latter.

What changed in the top's layout
--------------------------------

- Register groups of fewer than 16 in a column join the nearest group of their band and kind, within a
  span of three columns (22 groups joined), so that the edge strips' small branches take no branch buffer
  and delay cells of their own; branch repeaters stand up to 350 um apart instead of 250.
- A leaf whose load is at most 320 um is a clkbuf_4 (250 um before).
- Each routed repair round re-routes the data nets left over the slew limit within a length bound before
  any repair, sizes clock drivers whose register pins exceed 0.22 ns at ss (other tree pins 0.42 ns) up to
  clkbuf_8 or gives a clkbuf_8 a copy beside it, repairs slews and then timing, and aims at 0.15 ns of
  setup.
- Repairs may spend 20% of a cell's area for 1% of period.
- The release change in metal routes without the router's antenna cure and stops only on antenna
  violations that it adds.

Trials
------

Each trial was a full top flow with the quad of the first run, judged by its routed repair's log and by a
partial sign-off run (slack, clocks, electrical, parasitics, power, goals) and ``make clock-report``. The
top's own power is the partial run's figure, to which the four quads add 38.68 mW.

=============================================  ====================================================================
trial                                          what it showed
=============================================  ====================================================================
soft blockage 20 um deep under the quads'      setup -0.175 ns after routing and -0.601 ns after six repair rounds:
pin edge, costlier repair, six repair rounds   one path took 14 buffers across a quad channel, one pair a round;
                                               931 designed clock cells
no blockage                                    +0.336 ns after routing, -0.072 ns after the rounds, which buffered
                                               slews last; sign-off: setup +0.102 ns, but a net of 80 um routed
                                               2,181 um round a buffer inside a channel (1.20 ns slew)
slews repaired before timing                   sign-off: setup +0.096 ns, no electrical or clock-pin miss; 908 core
                                               tree stages (over 900) and three leaves made clkbuf_16 (rule 4)
no rows in the channels between the quads      -1.46 ns at global route, +0.245 ns at the end; two clock repeater
                                               pins at 0.514 ns; 918 designed clock cells
repeaters 350 um apart, leaves at most         872 designed clock cells; three clkbuf_8 leaves stayed over the
clkbuf_8                                       clock pins' bound
small groups joined, without a bound on span   803 designed clock cells, clock power 15.12 mW, top 180.89 mW; one
                                               merged branch drove seven leaves over 1.4 mm at 1.22 ns, ten clock
                                               pins at up to 165 ps, port skew 0.551 ns
span of three columns, copies of clkbuf_8      the same detour across a channel buffered round after round: setup
drivers                                        went from -0.03 to -1.38 ns over six rounds
nets over the limit re-routed before repair    sign-off: setup +0.344, hold +0.089 ns, no miss, 846 stages, clock
                                               15.12 mW, top 181.11 mW (219.79 mW with the quads)
repair at 10% of area for 1% of period         top 181.12 mW, the same; three tree pins at 0.501 ns
clkbuf_4 leaves up to 320 um (commit 65cce83)  sign-off: setup +0.196, hold +0.089 ns, no miss, 841 stages, clock
                                               13.99 mW, top 179.72 mW (218.40 mW with the quads)
=============================================  ====================================================================

The last trial's layout is the layout of this run: the run's figures equal the trial's.

Release 1.1 against 1.2
-----------------------

The 1.1 column is from the release 1.1 record and the clock tree record, as in the first record; the quad
column is unchanged from it. Insertion is the late arrival at ss with the mission derates.

====================================  ========================  ========================
figure                                release 1.1               release 1.2, this run
====================================  ========================  ========================
quad clock_latency_ns                 2.458                     2.148
quad insertion at ss in flat timing   not recorded              4.665 / 4.919 / 5.197
(min / mean / max, from the top pin)
quad skew (sign-off)                  0.123 ns                  0.413 ns
quad clock-pin slew, typical          121 ps                    139 ps
quad clock power, power               2.514, 9.505 mW           2.675, 9.671 mW
quad setup, hold                      +0.727, +0.109 ns         +0.730, +0.088 ns
top clock_latency_ns                  7.33                      4.884
top registers at ss                   6.66 / 6.905 / 7.15       4.337 / 4.867 / 5.492
(min / mean / max)
top register skew                     0.481 ns                  1.155 ns (sign-off clock_skew 1.100)
top levels below the mux              15 to 19                  7 to 12 (9.2 mean)
core tree stages                      1,078                     841 (69 clock delay cells, 143 named
                                                                delay cells and repeaters)
top clock wire                        112,643 um                104,332 um
top clock-pin slew, typical           123 ps                    140 ps
top port skew                         not recorded              0.458 ns (limit 0.5)
top clock power                       16.14 mW                  13.99 mW
top power                             219.55 mW                 218.40 mW (171.29 mW of it in the SRAMs
                                                                and quads, an estimate)
top setup, hold                       +0.857, +0.096 ns         +0.196, +0.089 ns
static IR drop, top                   1.298%                    1.294%
top cell area, utilization            315,880 um2, 60.72%       319,799 um2, 60.80%
====================================  ========================  ========================

Flat timing across both levels, on the sign-off netlists and parasitics (``scripts/flat_timing``):

======  ======  ==========================  ==========================
mode    corner  release 1.1                 release 1.2, this run
======  ======  ==========================  ==========================
func    ss      setup +0.856, hold +0.265   setup +0.158, hold +0.455
func    ff      setup +3.620, hold +0.109   setup +3.459, hold +0.088
bist    ss      setup +0.856, hold +0.265   setup +0.158, hold +0.455
bist    ff      setup +3.620, hold +0.096   setup +3.459, hold +0.088
shift   ss      setup +18.301, hold +0.370  setup +18.122, hold +0.455
shift   ff      setup +18.948, hold +0.096  setup +18.892, hold +0.088
======  ======  ==========================  ==========================

Clock report of this run: rules 1 to 5 pass at both levels (841 core tree stages against 900; top clock
pins at 140 ps and the quad's at 139 ps at typical); the rows of the core clocks fail on the slew limit of
the tree, 0.937 ns at ss and 0.575 ns at typical against 0.5 ns, on 740 and 44 pins, all inside the quads.

Worst paths
-----------

The top's worst setup path runs from the input ``hit_sof`` to ``u_frame.next_word_q[1]`` (+0.196 ns at
ss); flat timing's worst is the same family at +0.158 ns. The path from a BIST collar to the register
block, which failed the first run, is not among the 20 paths of sign-off's report in func at ss; the
worst path into ``u_regs.bridge_rdata[0]`` there is the fabric's address, +1.98 ns in the path delay
group.

The quads' trees, timed flat
----------------------------

The quad's tree balances its branches with the sizes of its gates and delay cells, each held to 0.3 ns at
ss by the placement's estimate. Routed, the small gates and delay cells that the balance picks drive their
leaves much slower: a delay cell over ten leaves reached 0.91 ns at ss in the quad's own flow and 0.937 ns
timed flat, and 185 tree pins of each quad are over the top's slew limit of 0.5 ns (the quad's own limit
is the library's 1.5 ns, which its sign-off passes). Four changes of the quad were tried after this run
was started, and none was kept:

=============================================  ====================================================================
quad trial                                     partial sign-off of the quad (slack, clocks, electrical, power,
                                               goals, equivalence)
=============================================  ====================================================================
routed rounds that size clock drivers up       no tree pin over 0.42 ns in the flow; port skew 0.392 ns against
(sdlclkp to _4, clkdlybuf4 to _2, clkbuf to    0.3 (190 of 2,730 port registers), power 9.761 mW, clock 2.737 mW
_8) or copy those at the largest size
the same, with the balance held to 0.13 ns     port skew 0.373 ns (217 registers), power 9.677 mW; without the
                                               rounds 18 drivers stayed over 0.42 ns
gate copies over six leaves, balance at        0 drivers over, 0 branches early; port skew 0.345 ns (42
0.13 ns, the rounds, and pads in front of      registers, one branch 0.34 ns late), power 9.805 mW, clock
each sized-up driver to restore its branch's   2.818 mW
mean arrival, sized by their delay at ss
the same, with each pad timed in place in      every check but the power goals passed: port skew 0.283 ns,
each size and resized in the next round        latency 1.986 ns, clock pins 139 ps, setup +0.648 ns, hold
                                               +0.149 ns, power 9.804 mW, clock 2.816 mW; the top laid out
                                               over it read setup +0.252 ns and power 218.11 mW with the quads,
                                               but 2 data pins at up to 0.567 ns (the routed repair's last
                                               round left one net over its bound)
=============================================  ====================================================================

The first three made the gated branches faster than the balance had left them, and the quad's port skew
limit of 0.3 ns failed. The fourth cured the quad, at 0.13 mW more power a quad, but its top missed the
data slew in the one layout that time allowed, so no third release run was made and the failure of the
clock report stays open with this record. The fourth change is kept as a patch against commit 65cce83,
``runs/2026-12-26-quad-clock-pads.patch`` (``git apply`` in the repository's root); the trial's quad was
laid out at 6 threads, as the flow pins.

Release change in metal
-----------------------

``make release-trial`` on this run's layout: bit 0 moved to the other tie output for release 1.3, 0 router
violations; 4 nets broke the flow's antenna rule before the change (nets into the quads, which sign-off's
antenna check passes) and none more after it; the frozen check with base layers passed (7 of 7), lock
passed, and the ID read 0x5A520103.

Not reached, and what was not run
---------------------------------

- The quad's power goals: 9.671 mW and clock 2.675 mW against 2.514 and 9.505 mW, on the pending list with
  the nine trees of the first record; the quad is OPEN, so the top's levels check is OPEN too.
- The clock report's slew rows, on the quads' tree pins timed flat against the top's limit, as above.
- ``signoff run --release`` was not run at either level, since the bars allow nothing open.
- Releases 1.0 and 1.1 were not signed off again in this session.

Commands
--------

::

   git clone /work/main r7 && ln -s BUILD r7/build && cd r7
   make signoff SIGNOFF_ARGS=--record
   make release-trial
   make image DESIGN=zrf_top                                   # picture, reduced with convert -resize
   scripts/clock_picture.py build/zrf_top/08_finish.def runs/zrf_top_clock.png --width 700 \
     --lef build/zrf_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
     --lef build/zrf_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef --lef build/zrf_quad/zrf_quad.lef
