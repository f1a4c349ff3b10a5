Release 1.2: eighth release run
===============================

Every transition in the quad is now held to 0.5 ns, as the top's already were (commits 826283b, 4cf2a6c
and 48cf7ba; record of the quad's slew limit). This record covers the eighth release run, one ``make
signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 48cf7ba with the locked files beside it, at 6
threads, started 17:43 on 27 December and ended 18:14. 2 of 14 steps failed, both on a verdict of OPEN:

::

   build-zrf_quad pass (54 s), build-zrf_top pass (595 s), equiv-zrf_quad pass, equiv-zrf_top pass
   run-zrf_quad   SIGNOFF OPEN zrf_quad (27 passed; open: goals, the power goal)
   run-zrf_top    SIGNOFF OPEN zrf_top (29 passed; open: levels, on the quad's verdict)
   reset-xcheck, collar-check, flat-timing, clock-report, floorplan-checks, exceptions-check,
   scan-shift-zrf_quad, scan-shift-zrf_top pass

The quad's power goal is the one open item of sign-off: 9.659 mW against release 1.1's 9.505 mW, with the
row ``zrf_quad:goals:power_mw`` in the pending list. The top's only open item is the levels check, which
reads the quad's OPEN. Every other check of both levels passed, the electrical check with no pin over
0.5 ns at any corner. The figures are from this run unless a row names another.

The run before it, on commit 4cf2a6c, failed the clock report (data buffers in the trees and one quad gate's
clock pin at 0.167 ns at typical); the record of the quad's slew limit gives it and the trials that led to
commit 48cf7ba.

Seventh and eighth run
----------------------

====================================  ============================  ============================
figure                                seventh run (ca6fee9)         this run (48cf7ba)
====================================  ============================  ============================
quad data slew, worst pin at ss       not held (0.99 ns by 0.5 ns   0.459 ns (limit 0.5)
                                      constraints)
quad clock_latency_ns                 1.956                         1.942
quad power, clock power               9.415, 2.444 mW               9.659, 2.460 mW
quad skew, port skew (sign-off)       0.295, 0.138 ns               0.266, 0.126 ns
quad clock-pin slew, typical          142 ps (report 148 ps)        140 ps (report 143 ps)
quad setup, hold                      +0.716, +0.141 ns             +0.264, +0.151 ns
quad tree (taps, delay cells, leaves) 6, 8, 221                     6, 8, 224
quad clock wire                       39,334 um                     39,922 um
quad cell area, utilization           177,105 um2, 71.8%            188,172 um2, 76.1%
top clock_latency_ns                  4.648                         4.670
top registers at ss (min/mean/max)    3.994 / 4.674 / 5.117         4.012 / 4.690 / 5.250
quads' registers at ss, flat          4.559 / 4.705 / 4.882         4.511 / 4.701 / 4.900
SRAM clock pins at ss                 4.670 / 4.964 / 5.391         4.682 / 4.954 / 5.299
fabric registers at ss                1.538 / 1.559 / 1.588         1.461 / 1.477 / 1.500
top register skew (sign-off)          1.069 ns                      1.180 ns
core tree stages                      838                           880
top clock wire                        113,882 um                    109,024 um
top clock-pin slew, typical           128 ps (report 135 ps)        132 ps (report 133 ps)
flat tree slew at ss                  0.415 ns (limit 0.5)          0.424 ns (limit 0.5)
top port skew, func core_clk          0.331 ns (limit 0.5)          0.268 ns (limit 0.5)
top port skew, shift scan_clk         0.559 ns (limit 1.2)          0.598 ns (limit 1.2)
top clock power                       14.57 mW                      14.30 mW
top power                             218.22 mW (goal 219.55)       219.04 mW (goal 219.55)
top setup, hold (sign-off)            +0.116, +0.067 ns             +0.717, +0.077 ns
top cell area, utilization            326,843 um2, 60.9%            320,658 um2, 60.8%
static IR drop, quad and top          0.020%, 1.294%                0.019%, 1.296%
routed repair rounds at the top       4                             10 (the limit)
top flow (build-zrf_top)              535 s                         595 s
mutants, quad and top                 29 of 30, 26 of 30            29 of 30, 26 of 30
====================================  ============================  ============================

Register insertion figures, tree stages and the flat tree slew are the clock report's, clock wire is
``scripts/clock_picture.py``'s count of routed wire on the nets marked clock, and the rest are sign-off's;
the utilizations are sign-off's placement figure. The quad's delay cells are the designed ones; the routed
clock rounds put 4 pads and 15 keeps (``clock_delay_pad_*``, ``clock_delay_keep_*``) beside them.

The quad's clock power by level (``make clock-power DESIGN=zrf_quad`` on this run): full-rate leaves
1.181 mW (43 clkbuf_8), taps 0.355 mW (6 clkbuf_16), delay cells and pads 0.298 mW (27), roots 0.130 mW,
gates 0.180 mW (40 gates and copies), and the gated leaves 0.316 mW; 2.144 mW of the 2.460 mW switch on
every clock.

Sign-off setup and hold of the top: func and bist +0.717 ns at ss, from ``u_mask_seq.capture0[37]`` to
``u_regs.bridge_rdata[5]``; hold +0.077 ns at ff in bist and shift, from
``u_collar_mask_q2_b.bist_addr0_q[1]`` to ``u_mask_q2_b.u_macro/addr0[1]``, and +0.083 ns in func, from
``ahb_hwdata[27]`` to ``u_ahb.phase_wdata_q[27]``. The top's routed repair ran all ten rounds: from the
third on, one to four data nets stayed over its 0.42 ns bound by the flow's extraction, and sign-off's worst
data pin of the top is 0.316 ns.

Flat timing across both levels (``scripts/flat_timing``), in ns; its setup is the quad's own worst path:

======  ======  =========  =========  =======
mode    corner  setup WNS  hold WNS   result
======  ======  =========  =========  =======
func    slow    +0.263     +0.440     pass
func    fast    +3.550     +0.083     pass
bist    slow    +0.263     +0.203     pass
bist    fast    +3.550     +0.077     pass
shift   slow    +18.080    +0.200     pass
shift   fast    +18.865    +0.077     pass
======  ======  =========  =========  =======

Release change in metal
-----------------------

``make release-trial`` on this run's layout, first at commit 48cf7ba: bit 0 moved to the other tie output
for release 1.3 and 0 router violations, but the frozen check failed on the base layers (6 of 7 passed):
``FILLER_234_4177`` (fill_4) gone, ``ANTENNA_250`` (diode_2) and ``FILLER_ANT_1`` (fill_2) new at 1,931.54,
647.36 um. The route of the change had run the router's antenna cure, which found 5 violating nets, routed
them again, put 2 jumpers and 1 diode in and left 5 nets that lead into the quads. The change script runs
outside the stage wrapper and had never read the tool's hooks, so it routed without ``-skip_antennas``; in
the seventh run the cure added nothing and the gap did not show.

Commit 3132427 has the script read the hooks. ``make release-trial`` again on the same layout (the commit
changes no stage's input): bit 0 moved, 0 router violations, no antenna cure in the route's log; 5 nets
broke the flow's antenna rule before the change (3 in the seventh run) and none more after it; lock and
the frozen check with base layers passed (7 of 7), and the ID read 0x5A520103 on the changed netlist.

Release bars
------------

``signoff run --release`` on this run's build, one level after the other, each with its own output folder:
SIGNOFF FAIL at the quad (28 passed; goals fails on the open power goal, record 15 of 15) and SIGNOFF
FAIL at the top (30 passed; levels fails on the quad's verdict; goals 6 of 6 and record 19 of 19). The
release bars take an open item for a failure, so neither level can pass them while the quad's power goal
stands open.

Not reached, and what was not run
---------------------------------

- The quad's power goal: 9.659 mW against 9.505 mW (record of the quad's slew limit). Both levels read
  SIGNOFF OPEN for it, and ``signoff run --release`` cannot pass at the quad while it stands.
- The top's register skew is 1.180 ns against release 1.1's 0.481 ns; no target bounds it, and it was not
  worked on.
- The top's routed repair ran to its limit of ten rounds; the rounds still have no guard against a round
  that makes setup worse.
- The mutant survivors stay on the pending list as in the seventh run (quad 29 of 30 and 20 of 20, top 26
  of 30 and 18 of 20, each within its draw's limit).
- The three spine branches beside the offset table still cross its halo on their straight way.
- Releases 1.0 and 1.1 were not signed off again in this session.

Commands
--------

::

   git clone /work/main r14 && ln -s BUILD r14/build && cd r14
   make signoff SIGNOFF_ARGS=--record
   make release-trial                          # failed at 48cf7ba; again after git pull to 3132427
   signoff run signoff/zrf_quad.toml --release --out build/release_check/zrf_quad -j 6
   signoff run signoff/zrf_top.toml --release --out build/release_check/zrf_top -j 6
   make image DESIGN=zrf_top; make image DESIGN=zrf_quad   # reduced with convert -resize 700x / 400x -colors 256
   scripts/clock_picture.py build/zrf_top/08_finish.def runs/zrf_top_clock.png --width 700 \
     --lef build/zrf_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
     --lef build/zrf_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef --lef build/zrf_quad/zrf_quad.lef
   scripts/clock_picture.py build/zrf_quad/08_finish.def runs/zrf_quad_clock.png --width 400
   make clock-power DESIGN=zrf_quad
