Release 1.2: sixth release run
==============================

The top's routed repair no longer calls another round for a data net over its slew bound that no round
can change (commit 57c92ad; the cause and the trial are in the record of the top's routed repair rounds).
This record covers the sixth release run, one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 57c92ad with the locked files beside it, at 6 threads, started 03:40 on 27 December and ended
04:40. It is not signed off: 2 of 14 steps failed.

::

   build-zrf_quad pass, build-zrf_top pass (943 s), equiv-zrf_quad pass, equiv-zrf_top pass
   run-zrf_quad   SIGNOFF OPEN zrf_quad (27 passed; open: goals)
   run-zrf_top    SIGNOFF OPEN zrf_top (29 passed; open: levels)
   reset-xcheck, collar-check, flat-timing, clock-report, floorplan-checks, exceptions-check,
   scan-shift-zrf_quad, scan-shift-zrf_top pass

The quad reads OPEN on its two power goals alone, the top on its levels check alone, because the quad is
open. ``signoff run --release`` then ran on both levels in the same build, each with its own output folder
(results below). The figures are from this run unless a row names another. The quad's layout and figures
are those of the third to fifth runs (the quad's flow files did not change), and the top's stages up to
its detailed route are those of the fifth run (its tree and placement scripts did not change).

Fifth and sixth run
-------------------

====================================  ============================  ============================
figure                                fifth run (669adee)           this run (57c92ad)
====================================  ============================  ============================
quad                                  as in the third run's record  the same layout and figures
top clock_latency_ns                  4.625                         4.623
top registers at ss (min/mean/max)    4.047 / 4.636 / 5.050         4.047 / 4.635 / 5.050
quads' registers at ss, flat          4.435 / 4.656 / 4.903         4.436 / 4.656 / 4.904
fabric registers at ss                1.538 / 1.574 / 1.605         1.538 / 1.574 / 1.605
top register skew (sign-off)          0.955 ns                      0.955 ns
core tree stages                      859 (rule 6: 0 data cells)    859 (rule 6: 0 data cells)
delay cells (branches, behind gates)  122, 25                       122, 25
top clock wire                        114,031 um                    114,006 um
top clock-pin slew, typical           131 ps                        131 ps
flat tree slew at ss                  0.425 ns (limit 0.5)          0.425 ns (limit 0.5)
top port skew, func core_clk          0.236 ns (limit 0.5)          0.238 ns (limit 0.5)
top port skew, shift scan_clk         0.440 ns (limit 1.2)          0.457 ns (limit 1.2)
top clock power                       14.61 mW                      14.61 mW
top power                             219.32 mW                     219.31 mW (goal 219.55)
top setup, hold (sign-off)            +0.526, +0.076 ns             +0.530, +0.076 ns
top cell area, utilization            320,615 um2, 60.8%            320,292 um2, 60.8%
static IR drop, top                   1.296%                        1.296%
routed repair rounds                  10                            4
top flow (build-zrf_top)              1,362 s                       943 s
====================================  ============================  ============================

Register insertion figures and the flat tree slew are the clock report's, clock wire is
``scripts/clock_picture.py``'s count of routed wire on the nets marked clock, utilization is the floorplan
check's, and the rest are sign-off's. Top power is sign-off's figure with the four quads at their own
runs' 9.799 mW each; 171.8 mW of it is in the SRAMs and quads, as in the fifth run.

Sign-off setup and hold of the top: func and bist +0.530 ns at ss, hold +0.083 ns (func) and +0.076 ns
(bist) at ff. The worst setup path runs from ``u_mask_seq.step_q[0]`` to ``u_mask_seq.addr0_q[22]``; the
worst hold is bist's, from ``u_collar_mask_q2_a.bist_addr0_q[3]`` into ``u_mask_q2_a`` (a macro path, an
estimate on the SRAM's typical view), and func's is from ``ahb_hwdata[8]`` to ``u_ahb.phase_wdata_q[8]``.

Flat timing across both levels (``scripts/flat_timing``), in ns:

======  ======  =========  =========  =======
mode    corner  setup WNS  hold WNS   result
======  ======  =========  =========  =======
func    slow    +0.529     +0.372     pass
func    fast    +3.549     +0.083     pass
bist    slow    +0.529     +0.372     pass
bist    fast    +3.549     +0.076     pass
shift   slow    +18.011    +0.372     pass
shift   fast    +18.905    +0.076     pass
======  ======  =========  =========  =======

The top's routed repair ended after its fourth round: from round 3 on no clock driver was over its bound,
and after round 4 one data net stayed over the repair's own 0.42 ns bound, quad 1's ``res_data[36]`` to
its buffer 55 um south of the pin, which the flow log names as a net that no round changes (the same
net that held the fifth run's rounds to their limit). Sign-off's 0.5 ns limit holds with no pin over in
the electrical check. The antenna repair had put one load gate on a clock net
(``clock_trunk_spine_west_4_out``), which became a diode after the rounds, as in the fifth run.

Release 1.1 against 1.2
-----------------------

The 1.1 column is from the release 1.1 record and the clock tree record (as in the third run's record);
the quad's figures of this run are those of its layout since the third run. Insertion is the late arrival
at ss with the mission derates, from the core_clk pin; levels and stages are the clock report's.

====================================  ========================  ====================================
figure                                release 1.1               release 1.2, this run (57c92ad)
====================================  ========================  ====================================
quad clock_latency_ns                 2.458                     1.942
quad insertion at ss in flat timing   not recorded              4.436 / 4.656 / 4.904
(min / mean / max)
quad skew (sign-off)                  0.123 ns                  0.298 ns
quad clock-pin slew, typical          121 ps                    138 ps (clock report 139 ps)
quad clock power, power               2.514, 9.505 mW           2.817, 9.799 mW (goals missed)
quad setup, hold                      +0.727, +0.109 ns         +0.696, +0.147 ns
quad tree stages, levels in the quad  not recorded              278 (5 delay cells, 36 named),
                                                                3 to 6 (3.5 mean)
quad cell area, utilization           not recorded              177,012 um2, 71.7%
top clock_latency_ns                  7.33                      4.623
top registers at ss                   6.66 / 6.905 / 7.15       4.047 / 4.635 / 5.050
(min / mean / max)
top register skew                     0.481 ns                  1.003 ns (sign-off 0.955)
top levels below the mux              15 to 19                  7 to 12 (9.1 mean)
core tree stages                      1,078                     859 (58 clock delay cells,
                                                                147 named)
top clock wire                        112,643 um                114,006 um
top clock-pin slew, typical           123 ps                    131 ps
top port skew (func, core_clk)        not recorded              0.238 ns (limit 0.5)
top port skew (shift, scan_clk)       not recorded              0.457 ns (limit 1.2)
top clock power                       16.14 mW                  14.61 mW
top power                             219.55 mW                 219.31 mW (171.80 mW of it in
                                                                the SRAMs and quads, an estimate)
top setup, hold                       +0.857, +0.096 ns         +0.530, +0.076 ns
static IR drop, top                   1.298%                    1.296%
top cell area, utilization            315,880 um2, 60.72%       320,292 um2, 60.8%
flat slew of the trees at ss          not recorded              0.425 ns (none over 0.5)
====================================  ========================  ====================================

Flat timing, release 1.1 against this run, in ns: func and bist at ss setup +0.856 against +0.529, hold
+0.265 against +0.372; at ff setup +3.620 against +3.549, hold +0.109 (func) and +0.096 (bist) against
+0.083 and +0.076; shift at ss setup +18.301 against +18.011, at ff hold +0.096 against +0.076.

Against the estimates: the clock tree record estimated, from the west pin, a balanced tree of about 718
buffers with the top's registers near 6.0 ns, and the plan of this release expected the mean top register
near 4.7 ns from the gap of the clock pins. This run gives 4.635 ns with 859 stages, of which the
branches' delay cells and repeaters and the gate copies are what the estimate did not count.

Release change in metal
-----------------------

``make release-trial`` on this run's layout: bit 0 moved to the other tie output for release 1.3, 0 router
violations; 4 nets broke the flow's antenna rule before the change, as in the fifth run, and none more
after it; lock and the frozen check with base layers passed (7 of 7), and the ID read 0x5A520103 on the
changed netlist.

Release bars
------------

``signoff run --release`` on this run's build: SIGNOFF FAIL at the quad (28 passed; failed: goals, the
two power goals, since the bars allow nothing open; record 15 of 15 passed) and SIGNOFF FAIL at the top
(30 passed; failed: levels, since the quad's release run failed; goals 6 of 6 and record 19 of 19
passed), as in the fifth run.

Not reached, and what was not run
---------------------------------

- The quad's power goals: 9.799 mW and clock 2.817 mW against 9.505 and 2.514 mW, on the pending list;
  the quad's clock power record gives where the clock power goes and the trials. The quad is OPEN, so the
  top's levels check is OPEN too.
- One data net, quad 1's ``res_data[36]`` to its buffer, stays over the top's routed repair bound of
  0.42 ns in the flow's extraction (sign-off's 0.5 ns holds); the rounds no longer wait for it.
- The three spine branches beside the offset table still cross its halo on their straight way, since no
  way with one vertical piece clears it.
- The top's register skew (0.955 ns in sign-off) stays larger than release 1.1's 0.481 ns, and its power
  stays 0.24 mW under its goal.
- Releases 1.0 and 1.1 were not signed off again in this session.

Commands
--------

::

   git clone /work/main r11 && ln -s BUILD r11/build && cd r11
   make signoff SIGNOFF_ARGS=--record
   make release-trial
   signoff run signoff/zrf_quad.toml --release --out build/release_check/zrf_quad -j 6
   signoff run signoff/zrf_top.toml --release --out build/release_check/zrf_top -j 6
   make image DESIGN=zrf_top                       # picture, reduced with convert -resize 700x -colors 256
   scripts/clock_picture.py build/zrf_top/08_finish.def runs/zrf_top_clock.png --width 700 \
     --lef build/zrf_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
     --lef build/zrf_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef --lef build/zrf_quad/zrf_quad.lef
