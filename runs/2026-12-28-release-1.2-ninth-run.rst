Release 1.2: ninth release run
==============================

The top now routes with the quad's abstract as the quad's flow writes it, and ``make signoff`` checks the
antenna rule on both levels' GDS through the macros (commit 27d0ff3; record of the antennas through the
quads). This record covers the ninth release run, one ``make signoff SIGNOFF_ARGS=--record`` in a fresh
clone of commit 27d0ff3 with the locked files beside it, at 6 threads, started 00:45 on 28 December and
ended 01:49. 2 of 15 steps failed, both on a verdict of OPEN:

::

   build-zrf_quad pass (105 s), build-zrf_top pass (707 s), equiv-zrf_quad pass, equiv-zrf_top pass
   run-zrf_quad   SIGNOFF OPEN zrf_quad (27 passed; open: goals, the power goal)
   run-zrf_top    SIGNOFF OPEN zrf_top (28 passed; open: antenna, a tool: row, and levels, on the quad's verdict)
   reset-xcheck, collar-check, flat-timing, clock-report, floorplan-checks, exceptions-check, antenna-gds,
   scan-shift-zrf_quad, scan-shift-zrf_top pass

The quad's inputs did not change, and its sign-off figures equal the eighth run's (power 9.659 mW, setup
+0.264 ns, hold +0.151 ns; ``runs/signoff.csv`` unchanged for the quad). The top's finished DEF equals
byte for byte the one built in /work/main from the working tree of the commit (record of the antennas
through the quads).

At the top, sign-off's antenna check fails 21 nets into the quads, each on a layer below the one from which
the pin's gate joins inside the quad; ``make antenna-gds`` passes both levels with no violation, and the
router's check in the flow found none. The item is ``zrf_top:antenna`` in the pending list, with a reason
that starts with 'tool:'. Every other check of the top passed but levels, which reads the quad's OPEN.

Eighth and ninth run
--------------------

Only the top's figures changed. The eighth run's are from commit 48cf7ba.

====================================  ============================  ============================
figure                                eighth run (48cf7ba)          this run (27d0ff3)
====================================  ============================  ============================
antenna, sign-off's check             passed (0 nets)               21 nets, tool: row
antenna, GDS check (make antenna-gds) not run; on the top of         0 violations on either level
                                      eaf0153: net9657, 640.8
diodes in the top                     250 (top of eaf0153)          110
routed repair rounds at the top       10 (the limit)                4
top clock_latency_ns                  4.670                         4.629
top registers at ss (min/mean/max)    4.012 / 4.690 / 5.250         3.965 / 4.645 / 5.182
quads' registers at ss, flat          4.511 / 4.701 / 4.900         4.508 / 4.679 / 4.856
SRAM clock pins at ss                 4.682 / 4.954 / 5.299         4.613 / 4.905 / 5.231
fabric registers at ss                1.461 / 1.477 / 1.500         1.461 / 1.477 / 1.500
top register skew (sign-off)          1.180 ns                      1.158 ns
core tree stages                      880                           880
top clock wire                        109,024 um                    108,943 um
top clock-pin slew, typical           132 ps (report 133 ps)        132 ps (report 133 ps)
flat tree slew at ss                  0.424 ns (limit 0.5)          0.424 ns (limit 0.5)
top port skew, func core_clk          0.268 ns (limit 0.5)          0.390 ns (limit 0.5)
top port skew, shift scan_clk         0.598 ns (limit 1.2)          0.568 ns (limit 1.2)
top clock power                       14.30 mW                      14.28 mW
top power                             219.04 mW (goal 219.55)       219.00 mW (goal 219.55)
top setup, hold (sign-off)            +0.717, +0.077 ns             +0.729, +0.075 ns
top cell area, utilization            320,658 um2, 60.8%            320,026 um2, 60.8%
static IR drop, top                   1.296%                        1.296%
top's worst data pin at ss            0.316 ns                      0.316 ns
top flow (build-zrf_top)              595 s                         707 s
====================================  ============================  ============================

Register insertion figures, tree stages and the flat tree slew are the clock report's, clock wire is
``scripts/clock_picture.py``'s count of routed wire on the nets marked clock, and the rest are sign-off's;
the utilization is sign-off's placement figure. The diode counts are the finished DEF's diode_2 cells.

Sign-off setup and hold of the top: func and bist +0.729 ns at ss, from ``u_collar_mask_q0_b.fail`` to
``u_regs.bridge_rdata[0]``; hold +0.075 ns at ff in bist and shift, from
``u_collar_mask_q2_b.bist_addr0_q[1]`` to ``u_mask_q2_b.u_macro/addr0[1]``, and +0.084 ns in func, from
``ahb_hwdata[27]`` to ``u_ahb.phase_wdata_q[27]``. The top's routed repair ended after 4 rounds with no
data net over its bound and no clock driver over the clock pin bound.

Flat timing across both levels (``scripts/flat_timing``), in ns; its setup is the quad's own worst path:

======  ======  =========  =========  =======
mode    corner  setup WNS  hold WNS   result
======  ======  =========  =========  =======
func    slow    +0.263     +0.440     pass
func    fast    +3.564     +0.083     pass
bist    slow    +0.263     +0.206     pass
bist    fast    +3.564     +0.075     pass
shift   slow    +18.115    +0.203     pass
shift   fast    +18.879    +0.075     pass
======  ======  =========  =========  =======

Antennas
--------

``make antenna-gds`` took 343 s in the run: 0 violations on the quad's GDS and 0 on the top's, at every
layer from li1 to met5 and every cut. Sign-off's antenna check listed 21 nets, the first net14773 at
``u_quad2/ring_sl3[16]``, met3 ratio 452.78 against 400, whose gate joins inside the quad from met4
(``ANTENNAGATEAREA 0.159000 LAYER met4``); all 21 pins have gates that join from a layer above the one
flagged (record of the antennas through the quads).

Release change in metal
-----------------------

``make release-trial`` on this run's layout: bit 0 moved to the other tie output for release 1.3, 0 router
violations, 0 nets broke the flow's antenna rule before the change and none more after it; lock and the
frozen check with base layers passed (7 of 7), and the ID read 0x5A520103 on the changed netlist.

Release bars
------------

``signoff run --release`` on this run's build, one level after the other, each with its own output folder:
SIGNOFF FAIL at the quad (28 passed; goals fails on the open power goal, record 15 of 15) and SIGNOFF
FAIL at the top (29 passed; antenna fails on its 'tool:' row and levels on the quad's verdict; goals 6 of 6
and record 19 of 19). The release bars take an open item for a failure, so neither level can pass them
while the quad's power goal and the top's antenna row stand open.

Not reached, and what was not run
---------------------------------

- The quad's power goal: 9.659 mW against 9.505 mW (record of the quad's slew limit). Both levels read
  SIGNOFF OPEN for it, and ``signoff run --release`` cannot pass at the quad while it stands.
- Sign-off's antenna check fails 21 nets of the top that the GDS check passes; the row stays open as a
  'tool:' row, and ``signoff run --release`` cannot pass at the top while it stands.
- The top's register skew is 1.158 ns against release 1.1's 0.481 ns; no target bounds it, and it was not
  worked on.
- The mutant survivors stay on the pending list as in the eighth run.
- The three spine branches beside the offset table still cross its halo on their straight way.
- Releases 1.0 and 1.1 were not signed off again in this session.

Commands
--------

::

   git clone /work/main r15 && ln -s BUILD r15/build && cd r15
   make signoff SIGNOFF_ARGS=--record
   make release-trial
   signoff run signoff/zrf_quad.toml --release --out build/release_check/zrf_quad -j 6
   signoff run signoff/zrf_top.toml --release --out build/release_check/zrf_top -j 6
   make image DESIGN=zrf_top                   # reduced with convert -resize 700x -colors 256
   scripts/clock_picture.py build/zrf_top/08_finish.def runs/zrf_top_clock.png --width 700 \
     --lef build/zrf_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
     --lef build/zrf_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef --lef build/zrf_quad/zrf_quad.lef
