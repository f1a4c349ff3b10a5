Release 1.2: third release run
==============================

The second release 1.2 run (commit 65cce83, record ``2026-12-26-release-1.2-second-run.rst``) left the
clock report failing: timed flat against the top's slew limit of 0.5 ns, 740 tree pins inside the quads
reached 0.937 ns at ss. This record covers the change of the quad's routed clock repair and of the top's
routed repair rounds that followed, and the third release run, one ``make signoff SIGNOFF_ARGS=--record``
in a fresh clone of commit a1290aa with the locked files beside it, at 6 threads, started 14:36 and ended
15:34. It is not signed off: 2 of 14 steps failed.

::

   build-zrf_quad pass, build-zrf_top pass, equiv-zrf_quad pass, equiv-zrf_top pass
   run-zrf_quad   SIGNOFF OPEN zrf_quad (27 passed; open: goals)
   run-zrf_top    SIGNOFF OPEN zrf_top (29 passed; open: levels)
   reset-xcheck, collar-check, flat-timing, clock-report, floorplan-checks, exceptions-check,
   scan-shift-zrf_quad, scan-shift-zrf_top pass

Every project check passes, the clock report's flat slew rows included. The quad reads OPEN on its two
power goals alone, and the top on its levels check alone, because the quad is open. ``signoff run
--release`` then ran on both levels in the same build, each with its own output folder: SIGNOFF FAIL at the
quad (28 passed; failed: goals, the two power goals, since the bars allow nothing open; record 15 of 15
passed) and SIGNOFF FAIL at the top (30 passed; failed: levels, since the quad's release run failed;
goals 6 of 6 and record 19 of 19 passed). The figures below are from this run unless a row names another.

What changed
------------

The quad's change starts from the fourth attempt of the second record, kept there as the patch
``runs/2026-12-26-quad-clock-pads.patch``, which is now in the flow with the first two points below.

- The quad's routed repair (its ECO stage) treats every net that a clock gate, clock buffer or clock delay
  cell drives as a clock net, whether or not it is marked as one. Synthesis leaves the gates' outputs
  unmarked, and the repair of the fourth attempt of the second record skipped them: its quad passed its own
  checks, but 160 tree pins of each quad stayed at 0.643 ns when timed flat.
- A driver that the repair sizes up or copies, and every gate and balancing delay cell from the start, is
  kept to the mean arrival of all the quad's registers before the rounds (2.090 ns in the flow's slow
  timing), not to its own earlier arrival: a branch that a slow routed net had made late was otherwise put
  back late by its pad, and the port skew came to 0.344 ns against 0.3.
- Gate copies drive at most six leaves, and the balance holds each output to 0.13 ns at ss by the
  placement's estimate (the fourth attempt's settings).
- The top's routed repair runs until a round leaves no net over its bound, at most ten rounds (six
  before), and a branch delay cell over its bound takes its stronger twin (clkdlybuf4s25_2, s50_2).

Trials
------

Each trial was a flow run judged by its log, a partial sign-off run (slack, clocks, electrical,
parasitics, power, goals; equivalence at the quad) and ``make clock-report``. The top's trials used the
quad of the trial named in their row. The quad trials with leaves of twelve and with clkbuf_4 leaves ran
at 4 threads, the rest at 6. The top's own power is the partial run's figure, to which the four quads
add four times their power.

=============================================  ====================================================================
trial                                          result
=============================================  ====================================================================
quad: gate outputs counted as clock nets,      quad: latency 1.982 ns, power 9.832 mW (clock 2.847); port skew
pads back to each branch's own arrival         0.344 ns (42 port registers; one branch put back to 2.326 ns
                                               against a mean of 1.982). Top over it: clock report passed, but
                                               8 data pins up to 0.644 ns (the last round, which buffered
                                               without a length bound, routed a new net of 82 um span over
                                               522 um)
quad: pads to the mean of all registers,       every partial check passed: latency 1.942 ns, port skew 0.163,
gates and delay cells kept from the start      skew 0.298, setup +0.696, hold +0.147 ns, clock pins 138 ps,
                                               power 9.799 mW (clock 2.817), 14 pads
quad: the same, gate copies over twelve        port skew 0.370 ns (a gate sized up came 0.37 ns early and no
leaves and the balance at 0.3 ns               pad reached it), power 9.996 mW (clock 2.973), latency 2.144 ns
top, six rounds, length bound on the nets      round 1 at -0.010 ns (against -1.384 without the bound), but one
that each round rewires                        net left over after six rounds: 17 pins to 0.659 ns (1,848 um of
                                               wire for a span of 310 um, with 11 antenna diodes)
top, six rounds, as in the second run          one net left over: 2 pins at 0.571 ns (1,767 um for 240 um)
top, length bound on rewired nets, up to ten   one net still over after seven rounds; stopped unfinished
rounds
top, up to ten rounds, as in the second run    no net over after round 7; every partial check passed: setup
(commit a1290aa)                               +0.294, hold +0.081 ns, latency 4.601 ns, clock 14.279 mW, top
                                               179.69 mW (218.88 mW with the quads); clock report passed
quad: leaves clkbuf_4 up to 600 um of load     clock 2.774 mW, power 9.763 mW, latency 2.024 ns, but 11 clock
(250 um before)                                pins at 151 ps at typical against 150; 96 branches early after
                                               the first round
=============================================  ====================================================================

The nets left over in the top's trials ran between the south strip and a repair buffer inside the middle
channel between quads 1 and 2, whose vertical tracks the climb of the core trunk shares. Their routes
went east on met5, north through the next channel and back west on met5 over the quads (1.8 mm for a
span of 310 um); extra rounds cleared them. The run's layout is the layout of the adopted trial: the
flow's timing and the sign-off figures are equal to the last digit.

Release 1.1 against 1.2
-----------------------

The 1.1 column is from the release 1.1 record and the clock tree record. Insertion is the late arrival at
ss with the mission derates, from the core_clk pin.

====================================  ========================  ============================  ========================
figure                                release 1.1               1.2, second run (65cce83)      1.2, this run (a1290aa)
====================================  ========================  ============================  ========================
quad clock_latency_ns                 2.458                     2.148                         1.942
quad insertion at ss in flat timing   not recorded              4.665 / 4.919 / 5.197         4.525 / 4.692 / 4.885
(min / mean / max)
quad skew (sign-off)                  0.123 ns                  0.413 ns                      0.298 ns
quad port skew                        not recorded              not recorded                  0.163 ns
quad clock-pin slew, typical          121 ps                    139 ps                        138 ps
quad clock power, power               2.514, 9.505 mW           2.675, 9.671 mW               2.817, 9.799 mW
quad setup, hold                      +0.727, +0.109 ns         +0.730, +0.088 ns             +0.696, +0.147 ns
quad tree stages                      not recorded              not recorded                  278 (5 delay cells,
                                                                                              36 named)
quad cell area, utilization           not recorded              175,647 um2, 71.2%            177,012 um2, 71.7%
top clock_latency_ns                  7.33                      4.884                         4.601
top registers at ss                   6.66 / 6.905 / 7.15       4.337 / 4.867 / 5.492         4.003 / 4.649 / 5.135
(min / mean / max)
top register skew                     0.481 ns                  1.155 ns (sign-off 1.100)     1.132 ns (sign-off 1.078)
top levels below the mux              15 to 19                  7 to 12                       7 to 11 (9 mean)
core tree stages                      1,078                     841                           841 (54 clock delay
                                                                                              cells, 128 named)
top clock wire                        112,643 um                104,332 um                    111,672 um
top clock-pin slew, typical           123 ps                    140 ps                        132 ps
top port skew (shift, scan_clk)       not recorded              0.458 ns (limit 1.2)          0.483 ns (limit 1.2)
top port skew (func, core_clk)        not recorded              not recorded                  0.212 ns (limit 0.5)
top clock power                       16.14 mW                  13.99 mW                      14.28 mW
top power                             219.55 mW                 218.40 mW                     218.88 mW (171.80 mW of
                                                                                              it in the SRAMs and
                                                                                              quads, an estimate)
top setup, hold                       +0.857, +0.096 ns         +0.196, +0.089 ns             +0.294, +0.081 ns
static IR drop, top                   1.298%                    1.294%                        1.294%
top cell area, utilization            315,880 um2, 60.72%       319,799 um2, 60.80%           318,654 um2, 60.77%
flat slew of the trees at ss          not recorded              0.937 ns (740 pins over)      0.425 ns (none over)
====================================  ========================  ============================  ========================

The top's port skew rows were corrected after this run: sign-off's port_skew_ns is the largest item of its
clocks check, which was shift mode's scan_clk against 1.2 ns, not core_clk against 0.5 ns. The func
core_clk item (0.212 ns at ss) comes from a rebuild of commit 47978f2 whose sign-off figures equal this
run's (record of the fourth release 1.2 run).

Setup and hold of the top in every mode (sign-off, ns): func and bist +0.294 / +0.081 (ff), shift +17.920
at ss and +0.093 hold at ff. The quad: func +0.696 / +0.147, shift +31.263 / +0.147.

Flat timing across both levels, on the sign-off netlists and parasitics (``scripts/flat_timing``):

======  ======  ==========================  ==========================
mode    corner  release 1.1                 release 1.2, this run
======  ======  ==========================  ==========================
func    ss      setup +0.856, hold +0.265   setup +0.291, hold +0.353
func    ff      setup +3.620, hold +0.109   setup +3.534, hold +0.081
bist    ss      setup +0.856, hold +0.265   setup +0.291, hold +0.353
bist    ff      setup +3.620, hold +0.096   setup +3.534, hold +0.081
shift   ss      setup +18.301, hold +0.370  setup +17.921, hold +0.353
shift   ff      setup +18.948, hold +0.096  setup +18.843, hold +0.093
======  ======  ==========================  ==========================

Clock report of this run: every row passes in every mode at ss, ff and typical; the worst tree pin is
0.425 ns at ss and 0.260 ns at typical against 0.5 ns, and rules 1 to 5 pass at both levels (841 core
tree stages against 900; clock pins at 132 ps at the top and 139 ps in the quads at typical).

Worst paths
-----------

The top's worst setup path runs from ``u_mask_seq.capture0[224]`` to ``u_regs.bridge_rdata[0]``, +0.294 ns
at ss in sign-off and +0.29 ns in flat timing. The top's worst hold is +0.081 ns at ff, in func and bist.

Release change in metal
-----------------------

``make release-trial`` on this run's layout: bit 0 moved to the other tie output for release 1.3, 0 router
violations; 3 nets broke the flow's antenna rule before the change (4 in the second run) and none more
after it; lock and the frozen check with base layers passed (7 of 7), and the ID read 0x5A520103 on the
changed netlist.

Not reached, and what was not run
---------------------------------

- The quad's power goals: 9.799 mW and clock 2.817 mW against 9.505 and 2.514 mW, on the pending list.
  The routed repair that brings every tree pin within the top's limit costs 0.14 mW of clock power a quad
  against the second run. Nine trees in the first release 1.2 record and eight variants of the routed
  repair since (second record and this one) were laid out; the one tree under release 1.1's clock power
  (2.486 mW) left 33 clock pins over 150 ps, and clkbuf_4 leaves saved 0.04 mW with 11 pins over. The quad is OPEN, so the
  top's levels check is OPEN too.
- The top's register skew (1.078 ns in sign-off) is larger than release 1.1's 0.481 ns, as in the
  earlier runs: the top's leaves are balanced against the quads' insertion, not among themselves.
- ``signoff run --release`` fails at the quad on its power goals, and at the top on its levels check.
- Releases 1.0 and 1.1 were not signed off again in this session.

Commands
--------

::

   git clone /work/main r8 && ln -s BUILD r8/build && cd r8
   make signoff SIGNOFF_ARGS=--record
   make release-trial
   signoff run signoff/zrf_quad.toml --release --out build/release_check/zrf_quad -j 6
   signoff run signoff/zrf_top.toml --release --out build/release_check/zrf_top -j 6
   make image DESIGN=zrf_top; make image DESIGN=zrf_quad      # pictures, reduced with convert -resize
   scripts/clock_picture.py build/zrf_top/08_finish.def runs/zrf_top_clock.png --width 700 \
     --lef build/zrf_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
     --lef build/zrf_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef --lef build/zrf_quad/zrf_quad.lef
   scripts/clock_picture.py build/zrf_quad/08_finish.def runs/zrf_quad_clock.png --width 400
