Release 1.2: seventh release run
================================

The quad's tree takes its taps, and the leaves and delay cells of its registers without a gate, by
location over the whole core and no longer by register group (commit 168aa53, record of the quad's clock
power), and the quad's port nets are routed within 1.5 times their half perimeter (commit ad76fff). This
record covers the seventh release run, one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ca6fee9 with the locked files beside it, at 6 threads, started 07:48 on 27 December and ended
08:32. 0 of 14 steps failed:

::

   build-zrf_quad pass (70 s), build-zrf_top pass (535 s), equiv-zrf_quad pass, equiv-zrf_top pass
   run-zrf_quad   SIGNOFF PASS zrf_quad (28 passed)
   run-zrf_top    SIGNOFF PASS zrf_top (30 passed)
   reset-xcheck, collar-check, flat-timing, clock-report, floorplan-checks, exceptions-check,
   scan-shift-zrf_quad, scan-shift-zrf_top pass

The quad meets its three goals (latency, power, clock power) and the pending list holds only the row of
the mutant survivors, which the mutants check passes. ``signoff run --release`` then ran on both levels in
the same build, each with its own output folder (results below). The figures are from this run unless a
row names another.

Why the port nets are bounded
-----------------------------

The first top built on the quad of commit 168aa53 (in the working build, before this run) did not close:
its routed repair ran all ten rounds, and slow setup fell from +0.196 ns after round 5 to -9.896 ns after
round 10, on a path into quad 1's ``ring_sl3[66]`` that the rounds had strung with some seventy
buffers of the slew repair (``load_slew*`` and ``wire*``, numbered upward toward the pin) within about
120 by 60 um below the quad's south-west corner. That quad had routed the net from the ``ring_sl3[66]`` pin to its
buffer, 360 um along the south edge, over 1,064 um of wire, up to y 343 um and back, which put 0.214 pF
on the pin in the quad's slow view (0.091 pF for the same pin in the sixth run's quad). With the bound of commit ad76fff the quad's largest input pin is 0.120 pF (0.152 pF in the sixth
run) and the top's repair ended after four rounds.

Sixth and seventh run
---------------------

====================================  ============================  ============================
figure                                sixth run (57c92ad)           this run (ca6fee9)
====================================  ============================  ============================
quad clock_latency_ns                 1.942                         1.956
quad power, clock power               9.799, 2.817 mW               9.415, 2.444 mW
quad skew, port skew (sign-off)       0.298, 0.163 ns               0.295, 0.138 ns
quad clock-pin slew, typical          138 ps (report 139 ps)        142 ps (report 148 ps)
quad setup, hold                      +0.696, +0.147 ns             +0.716, +0.141 ns
quad tree (taps, delay cells, leaves) 11, 13, 229                   6, 8, 221
quad tree stages, levels in the quad  278, 3 to 6 (3.5 mean)        261, 3 to 5 (3.7 mean)
quad clock wire                       42,196 um                     39,334 um
quad cell area, utilization           177,012 um2, 71.7%            177,105 um2, 71.8%
top clock_latency_ns                  4.623                         4.648
top registers at ss (min/mean/max)    4.047 / 4.635 / 5.050         3.994 / 4.674 / 5.117
quads' registers at ss, flat          4.436 / 4.656 / 4.904         4.559 / 4.705 / 4.882
SRAM clock pins at ss                 not recorded                  4.670 / 4.964 / 5.391
fabric registers at ss                1.538 / 1.574 / 1.605         1.538 / 1.559 / 1.588
top register skew (sign-off)          0.955 ns                      1.069 ns
core tree stages                      859                           838
top clock wire                        114,006 um                    113,882 um
top clock-pin slew, typical           131 ps                        128 ps (report 135 ps)
flat tree slew at ss                  0.425 ns (limit 0.5)          0.415 ns (limit 0.5)
top port skew, func core_clk          0.238 ns (limit 0.5)          0.331 ns (limit 0.5)
top port skew, shift scan_clk         0.457 ns (limit 1.2)          0.559 ns (limit 1.2)
top clock power                       14.61 mW                      14.57 mW
top power                             219.31 mW (goal 219.55)       218.22 mW (goal 219.55)
top setup, hold (sign-off)            +0.530, +0.076 ns             +0.116, +0.067 ns
top cell area, utilization            320,292 um2, 60.8%            326,843 um2, 60.9%
static IR drop, quad and top          0.021%, 1.296%                0.020%, 1.294%
routed repair rounds at the top       4                             4
top flow (build-zrf_top)              943 s                         535 s
mutants, quad and top                 29 of 30, 26 of 30            29 of 30, 26 of 30
====================================  ============================  ============================

Register insertion figures, tree stages and levels and the flat tree slew are the clock report's, clock
wire is ``scripts/clock_picture.py``'s count of routed wire on the nets marked clock, utilization is the
floorplan check's, and the rest are sign-off's. The top's power is sign-off's figure with the four quads at
their own run's 9.415 mW each.

The quad's clock power by level (``make clock-power DESIGN=zrf_quad`` on this run): full-rate leaves
1.147 mW (43 clkbuf_8), taps 0.347 mW (6 clkbuf_16), delay cells and pads 0.339 mW (32), roots 0.129 mW,
gates 0.169 mW (37 gates and copies), and the gated leaves 0.313 mW; 2.132 mW of the 2.444 mW switch on
every clock.

Sign-off setup and hold of the top: func and bist +0.116 ns at ss, from ``u_mask_seq.capture0[38]`` to
``u_regs.bridge_rdata[6]`` (the register read path; its launch clock arrives at 4.824 ns and its capture clock at 4.265 ns in
sign-off's path); hold +0.067 ns at ff in func and bist, from ``ahb_hwdata[20]`` to ``u_ahb.phase_wdata_q[20]``.

Flat timing across both levels (``scripts/flat_timing``), in ns:

======  ======  =========  =========  =======
mode    corner  setup WNS  hold WNS   result
======  ======  =========  =========  =======
func    slow    +0.115     +0.387     pass
func    fast    +3.501     +0.067     pass
bist    slow    +0.115     +0.374     pass
bist    fast    +3.501     +0.067     pass
shift   slow    +17.802    +0.374     pass
shift   fast    +18.814    +0.086     pass
======  ======  =========  =========  =======

Against the sixth run, the top's setup fell from +0.530 to +0.116 ns and its register skew rose from
0.955 to 1.069 ns: the top's tree scripts did not change, and the top was placed and repaired again on
the new quad's views. The worst path now runs between two top registers whose clocks differ by 0.56 ns.

Release 1.1 against 1.2
-----------------------

The 1.1 column is from the release 1.1 record and the clock tree record, as in the sixth run's record.
Insertion is the late arrival at ss with the mission derates, from the core_clk pin.

====================================  ========================  ====================================
figure                                release 1.1               release 1.2, this run (ca6fee9)
====================================  ========================  ====================================
quad clock_latency_ns                 2.458                     1.956 (goal 2.2)
quad insertion at ss in flat timing   not recorded              4.559 / 4.705 / 4.882
(min / mean / max)
quad skew (sign-off)                  0.123 ns                  0.295 ns
quad clock-pin slew, typical          121 ps                    142 ps (clock report 148 ps)
quad clock power, power               2.514, 9.505 mW           2.444, 9.415 mW
quad setup, hold                      +0.727, +0.109 ns         +0.716, +0.141 ns
quad tree                             536 buffers, 19 gates     2 roots, 6 taps, 221 leaves, 37 gates
                                                                and copies, 32 delay cells
quad clock wire                       46,628 um                 39,334 um
quad cell area, utilization           not recorded              177,105 um2, 71.8%
top clock_latency_ns                  7.33                      4.648 (goal 5.5)
top registers at ss                   6.66 / 6.905 / 7.15       3.994 / 4.674 / 5.117
(min / mean / max)
top register skew                     0.481 ns                  1.069 ns (sign-off)
top levels below the mux              15 to 19                  8 to 12 (9.0 mean)
core tree stages                      1,078                     838 (58 clock delay cells,
                                                                139 named)
top clock wire                        112,643 um                113,882 um
top clock-pin slew, typical           123 ps                    128 ps
top port skew (func, core_clk)        not recorded              0.331 ns (limit 0.5)
top port skew (shift, scan_clk)       not recorded              0.559 ns (limit 1.2)
top clock power                       16.14 mW                  14.57 mW
top power                             219.55 mW                 218.22 mW
top setup, hold                       +0.857, +0.096 ns         +0.116, +0.067 ns
static IR drop, top                   1.298%                    1.294%
top cell area, utilization            315,880 um2, 60.72%       326,843 um2, 60.9%
flat slew of the trees at ss          not recorded              0.415 ns (none over 0.5)
====================================  ========================  ====================================

Flat timing, release 1.1 against this run, in ns: func and bist at ss setup +0.856 against +0.115, hold
+0.265 against +0.374 (bist) and +0.387 (func); at ff setup +3.620 against +3.501, hold +0.109 (func) and
+0.096 (bist) against +0.067; shift at ss setup +18.301 against +17.802, at ff hold +0.096 against
+0.086.

Against the estimates: the clock tree record estimated, from the west pin, a balanced tree of about 718
buffers with the top's registers near 6.0 ns, and the plan of this release expected the mean top register
near 4.7 ns from the gap of the clock pins. This run gives 4.674 ns with 838 stages.

Release change in metal
-----------------------

``make release-trial`` on this run's layout: bit 0 moved to the other tie output for release 1.3, 0 router
violations; 3 nets broke the flow's antenna rule before the change (4 in the sixth run) and none more
after it; lock and the frozen check with base layers passed (7 of 7), and the ID read 0x5A520103 on the
changed netlist.

Release bars
------------

``signoff run --release`` on this run's build, one level after the other, each with its own output folder:
SIGNOFF PASS at the quad (29 passed; goals 4 of 4 and record 15 of 15 among them) and SIGNOFF PASS at the
top (31 passed; levels, goals 6 of 6 and record 19 of 19 among them). The pending list's one row is the
project's own key for the mutant survivors, which names no check.

Not reached, and what was not run
---------------------------------

- The top's setup margin is +0.116 ns (+0.530 ns in the sixth run) and its register skew 1.069 ns against
  release 1.1's 0.481 ns; no target bounds either, and neither was worked on after this run.
- The top's routed repair has no guard against a round that makes setup worse: in the first top on the
  quad of commit 168aa53 its last five rounds took setup from +0.196 ns to -9.896 ns. The bound on the quad's
  port nets removed the cause seen there; the rounds themselves are unchanged.
- The quad's power goals pass with 0.090 mW (power) and 0.070 mW (clock power) to spare, and its clock
  pins reach 148 ps at typical in the clock report against 150 ps.
- The mutant survivors stay on the pending list as in the sixth run (quad 29 of 30 and 20 of 20, top 26
  of 30 and 18 of 20, each within its draw's limit).
- The three spine branches beside the offset table still cross its halo on their straight way.
- Releases 1.0 and 1.1 were not signed off again in this session.

Commands
--------

::

   git clone /work/main r12 && ln -s BUILD r12/build && cd r12
   make signoff SIGNOFF_ARGS=--record
   make release-trial
   signoff run signoff/zrf_quad.toml --release --out build/release_check/zrf_quad -j 6
   signoff run signoff/zrf_top.toml --release --out build/release_check/zrf_top -j 6
   make image DESIGN=zrf_top; make image DESIGN=zrf_quad   # reduced with convert -resize 700x / 400x -colors 256
   scripts/clock_picture.py build/zrf_top/08_finish.def runs/zrf_top_clock.png --width 700 \
     --lef build/zrf_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
     --lef build/zrf_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef --lef build/zrf_quad/zrf_quad.lef
   scripts/clock_picture.py build/zrf_quad/08_finish.def runs/zrf_quad_clock.png --width 400
   make clock-power DESIGN=zrf_quad
