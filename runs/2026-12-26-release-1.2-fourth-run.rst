Release 1.2: fourth release run
===============================

A rebuild of commit 47978f2, whose sign-off figures equal the third release run's at both levels (quad
9.799 mW, top 179.69 mW without the quads, setup +0.294 ns, hold +0.081 ns, latency 4.601 ns), was checked
with a new rule of the clock report: no data buffer, inverter or delay cell in a clock tree. The rule
failed on it at the top: the routed repair's data slew pass had put ``wire27399`` (buf_6) on the output of
a clock gate of the frame (``u_frame.g_spine[1].u_spine_block.g_word[12].g_gate.u_gate.u_cell``), whose net
synthesis leaves unmarked. This record covers that change and the fourth release run, one ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of commit 5e98183 with the locked files beside it, at 6 threads,
started 19:18 and ended 20:09. It is not signed off: 2 of 14 steps failed.

::

   build-zrf_quad pass, build-zrf_top pass, equiv-zrf_quad pass, equiv-zrf_top pass
   run-zrf_quad   SIGNOFF OPEN zrf_quad (27 passed; open: goals)
   run-zrf_top    SIGNOFF OPEN zrf_top (29 passed; open: levels)
   reset-xcheck, collar-check, flat-timing, clock-report, floorplan-checks, exceptions-check,
   scan-shift-zrf_quad, scan-shift-zrf_top pass

The quad reads OPEN on its two power goals alone, the top on its levels check alone, because the quad is
open. ``signoff run --release`` then ran on both levels in the same build, each with its own output folder
(results below). The figures are from this run unless a row names another.

What changed
------------

- The clock report has rule 6: no data buffer, inverter or delay cell in any clock tree, at either level
  (``scripts/clock_rules.tcl``). It failed on the rebuild of 47978f2 named above (1 at the top, 0 in each
  quad) and passes here.
- The top's data slew pass (``repair_static_inputs`` in ``flow/zrf_top/static.tcl``) holds every net that
  a clock buffer, delay cell or gate drives, so that the clock repair alone acts on the tree.
- The top's routed repair ends its rounds once no clock driver over its bound can still change (a larger
  size on its ladder, or two pins or more to share). A trial of the first change ran all ten rounds, the
  last four without a change, with ``clock_delay_8`` (clkbuf_8, one pin, 476 um to its branch) at 0.432 ns
  at ss against the repair's 0.42 ns bound; this run stopped after seven rounds with that one net left over
  the repair's bound, and sign-off's tree slew limit of 0.5 ns held (0.435 ns at ss, clock report).
- The quad is unchanged: its layout is byte for byte the one of the rebuild of 47978f2, which repeats the
  third run's. The quad's clock power record (``2026-12-26-quad-clock-power.rst``) was written in the same
  session.
- README and the third run's record gave the top's port skew as 0.483 ns against 0.5 ns. That figure is
  sign-off's port_skew_ns, the largest item of its clocks check, which is shift mode's scan_clk against
  1.2 ns; core_clk in func mode was 0.212 ns against 0.5 ns. Both are corrected.

Third and fourth run
--------------------

====================================  ============================  ============================
figure                                third run (a1290aa)           this run (5e98183)
====================================  ============================  ============================
quad                                  as in the third run's record  the same layout and figures
top clock_latency_ns                  4.601                         4.594
top registers at ss (min/mean/max)    4.003 / 4.649 / 5.135         3.962 / 4.643 / 5.145
top register skew (sign-off)          1.078 ns                      1.127 ns
core tree stages                      841                           839 (rule 6: 0 data cells)
top clock wire                        111,672 um                    111,591 um
top clock-pin slew, typical           132 ps                        136 ps
flat tree slew at ss                  0.425 ns                      0.435 ns (limit 0.5)
top port skew, func core_clk          0.212 ns (limit 0.5)          0.189 ns (limit 0.5)
top port skew, shift scan_clk         0.483 ns (limit 1.2)          0.517 ns (limit 1.2)
top clock power                       14.28 mW                      14.27 mW
top power                             218.88 mW                     218.99 mW
top setup, hold (sign-off)            +0.294, +0.081 ns             +0.295, +0.083 ns
top cell area, utilization            318,654 um2, 60.8%            320,351 um2, 60.8%
static IR drop, top                   1.294%                        1.294%
====================================  ============================  ============================

The third run's func port skew is from the rebuild of 47978f2, whose figures equal the third run's. Top
power is sign-off's figure with the four quads at their own runs' 9.799 mW each. Utilization is the
floorplan check's. The top's cells cover 1,697 um2 more than in the third run.

Sign-off setup and hold of the top in every mode: func and bist +0.295 ns at ss and +0.083 ns at ff,
shift +17.954 ns at ss and +0.101 ns at ff. The worst setup path runs from ``u_regs.drop_add_q[0]`` to
``u_regs.drop_count_q[14]``; the worst hold is from ``ahb_hwdata[8]`` to ``u_ahb.phase_wdata_q[8]``.

Flat timing across both levels (``scripts/flat_timing``), in ns:

======  ======  =========  =========  =======
mode    corner  setup WNS  hold WNS   result
======  ======  =========  =========  =======
func    slow    +0.294     +0.314     pass
func    fast    +3.537     +0.083     pass
bist    slow    +0.294     +0.314     pass
bist    fast    +3.537     +0.083     pass
shift   slow    +17.955    +0.314     pass
shift   fast    +18.846    +0.101     pass
======  ======  =========  =========  =======

Release change in metal
-----------------------

``make release-trial`` on this run's layout: bit 0 moved to the other tie output for release 1.3, 0 router
violations; 3 nets broke the flow's antenna rule before the change and none more after it; lock and the
frozen check with base layers passed (7 of 7), and the ID read 0x5A520103 on the changed netlist.

Release bars
------------

``signoff run --release`` on this run's build: SIGNOFF FAIL at the quad (28 passed; failed: goals, the
two power goals, since the bars allow nothing open; record 15 of 15 passed) and SIGNOFF FAIL at the top
(30 passed; failed: levels, since the quad's release run failed; goals 6 of 6 and record 19 of 19
passed).

Not reached, and what was not run
---------------------------------

- The quad's power goals: 9.799 mW and clock 2.817 mW against 9.505 and 2.514 mW, on the pending list;
  the quad's clock power record gives where the clock power goes and four more trials. The quad is OPEN,
  so the top's levels check is OPEN too.
- One clock net of the top, from ``clock_delay_8`` to ``clock_branch_south_7`` (476 um), ends over the
  routed repair's own bound (0.432 ns at ss against 0.42 ns, under sign-off's 0.5 ns); the delay cell
  stands 476 um from its branch, which the tree script does not mend.
- The top's register skew (1.127 ns in sign-off) stays larger than release 1.1's 0.481 ns, as in the
  earlier runs.
- Releases 1.0 and 1.1 were not signed off again in this session.

Commands
--------

::

   git clone /work/main r9 && ln -s BUILD r9/build && cd r9
   make signoff SIGNOFF_ARGS=--record
   make release-trial
   signoff run signoff/zrf_quad.toml --release --out build/release_check/zrf_quad -j 6
   signoff run signoff/zrf_top.toml --release --out build/release_check/zrf_top -j 6
   make image DESIGN=zrf_top                       # picture, reduced with convert -resize 700x -colors 256
   scripts/clock_picture.py build/zrf_top/08_finish.def runs/zrf_top_clock.png --width 700 \
     --lef build/zrf_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
     --lef build/zrf_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef --lef build/zrf_quad/zrf_quad.lef
