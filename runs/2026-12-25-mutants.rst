Surviving mutants and two directed checks
=========================================

The default draw of the sign-off mutants left seven survivors at the top level and three at the quad level,
with both bars met. Each was worked through the RTL. Two of the top's now fail a sharper BIST test. The
other eight change nothing that the top's ports can show, for the reasons given below. The draw kept its
numbers between the runs before and after (53 mutants at the top, 51 at the quad), and no other verdict
moved.

Mutant 94 lets every failing read of collar ``u_collar_mask_q3_b`` overwrite its first failing address.
The faults planted in macro 7 failed first and last at the same word, so the address still came out right.
The first fault run of ``+test=bist_faults`` now plants a second stuck-at fault in macros 0 and 7 whose
failing read is the last of the March, and the mutant reads 233 where March C- gives 184. Mutant 102 holds
``drain_q[1]`` at 1, which ends the run two cycles early. The START write and one STATUS read now go out on
chosen fabric edges with the bridge idle, so the read samples one of two known cycles counted from the
start pulse (the specification, section Memory BIST). ``+test=bist_clean`` reads the last busy cycles,
30,723 or 30,724, and ``+test=bist_faults`` the first two after the run, 30,725 or 30,726. The mutant
gives::

   BENCH ERROR at 290467.398 ns (core cycle 30792): STATUS 00000006 in cycle 30723 or 30724 of a BIST run, expected 00000002 or 00000002

``+test=run_again`` is the directed run of DR-18. Two chained CTRL writes, one clearing RUN and one
setting it, are first presented under ``hit_sof`` in every cycle, with a track in every cycle after the
first OKAY. The abort and drop counts then give the first cycle that sees RUN clear and the first that
sees it set again. The same pair is presented again 183 fabric periods later, 4 ps short of 388 core
periods (or 366, 8 ps short of 776), where no two clock edges lie that close, and it must end on the same
fabric edges as before. The
frame, the ``hit_sof`` after the set and the tracks are placed around the measured cycles and checked
against the reference model. Over twelve phases across the core period the set came 15 to 17 cycles after
the clear, because the second request waits until the first acknowledge has crossed to the fabric and its
fall has crossed back. A frame can therefore not start before the clear and see a ``hit_sof`` after the
set and in place of its word 15, so the aborting outcome of the rule cannot be driven at the ports at the
specified clocks. The run replays each spacing twice. Once the frame finishes and the ``hit_sof`` in the
first cycle with RUN set starts a frame. Once more a ``hit_sof`` also comes in the cycle before that,
under RUN clear, which aborts the frame at spacing 15 and is ignored at 16 and 17. The run keeps the
aborting case for any spacing of 14 or less. Sign-off allows twelve runs, so ``+test=random`` now runs its
second seed after a core reset in the same run, and ``+test=random +seed=2`` left both run lists.

An assertion on the three-cycle path from ``u_mask_seq.table_macro_q`` to ``u_regs.bridge_rdata`` was
written as a checker bound into ``zrf_regs``. It requires the select unchanged at the two edges before
every capture of mask table read data. On an RTL copy that loads the select two edges late, which still
returns the right words, it failed in Verilator and in the simulator, and on the frozen RTL it passed
``+test=errors`` in both::

   %Error: zrf_table_select_check.sv:18: Assertion failed in zrf_tb.dut.u_regs.u_table_select_check: mask table read data taken one edge after its select changed, inside the three-cycle path

The sign-off design check refuses the bind (``bench/inside``: 1 places where the bench reaches inside the
design), and the flat netlists have no such names, so the checker is not part of the sign-off bench.
It stands in ``tb/checks/zrf_table_select_check.sv``, and ``scripts/exceptions_check`` runs all twelve
bench runs with it bound into a copy of the RTL, in the simulator, in CI and in ``make signoff``. On the
frozen RTL all twelve pass (16 s). With ``-patch tests/cases/table_select_late.patch``, the late select
above, four fail (``tables``, ``resets``, ``resets +seed=2`` and ``errors``) with the line::

   ERROR: tb/checks/zrf_table_select_check.sv:19: mask table read data taken one edge after its select changed, inside the three-cycle path

The rule that the path relies on is now stated in the specification, section Memories.

========  ======  ==========================================================  ========  ========  =============
mutant    level   change                                                      before    after     caught by
========  ======  ==========================================================  ========  ========  =============
9         top     clock of quad 3, engine 1, beat 0 store gate inverted       survived  survived  equivalent
12        top     quad 3 engine 0 mask write with ``mask_valid`` stuck at 1   survived  survived  equivalent
23        top     ``u_track_in.collect_valid_q`` never reset                  survived  survived  equivalent
94        top     ``!fail`` stuck at 1 in collar ``u_collar_mask_q3_b``       survived  caught    bist_faults
96        top     ``run_end`` stuck at 0 for ``u_bist.drain_q``               survived  survived  equivalent
100       top     ``u_collar_mask_q1_b.read_macro_q`` never reset             survived  survived  equivalent
102       top     ``u_bist.drain_q[1]`` stuck at 1                            survived  caught    bist_clean
0         quad    upper clamp of the window start stuck off                   survived  survived  equivalent
97        quad    ``trk_load`` inverted for ``next_offsets``                  survived  survived  not from top
107       quad    ``trk_load`` stuck at 1 for ``next_phi``                    survived  survived  not from top
========  ======  ==========================================================  ========  ========  =============

========  ==============  ==============  ==============  ==============
level     all, before     all, after      control before  control after
========  ==============  ==============  ==============  ==============
zrf_top   27 of 30        27 of 30        16 of 20        18 of 20
zrf_quad  29 of 30        29 of 30        18 of 20        18 of 20
========  ==============  ==============  ==============  ==============

Still alive
-----------

* 9. The store loads on the falling edge, half a cycle early, with the same data, since the capture
  registers change only on rising edges. Engine 1's beats are written from edge s+12 on, and its match
  samples the store at edge s+4 at the latest for the frame before and at s+20 for its own, so no match
  falls in that half cycle.
* 12. The store of engine 0 also takes ``mask_data`` while ``mask_valid`` is low and ``mask_engine`` is 0.
  Whenever engine 0 has a track, ``mask_valid`` stays high from edge s+4 to s+19, and with a single track
  the second half rewrites every beat after the idle first half. The idle writes start on edge s+20, the
  match edge, which takes the contents from before it.
* 23. While the core reset lasts and for the two edges of the reset synchronizer after it, the intake flag
  is 0, which empties the slots on the first edge, and the drop increment register stays in reset over
  that edge. The core clock runs during the reset, which lasts more than six cycles.
* 96. ``drain_q`` is 0 whenever a run ends. The reset clears it, and a drain leaves DRAIN only at 3,
  which wraps to 0.
* 100. ``read_macro_q`` loads ``!bist_csb1_q``, which the reset holds at 1, on the first edge in reset,
  and ``read_capture_q`` stays in reset over that edge.
* 0. The start reaches at most 254 (phi_l 127 and offset 127 in SL3), so without the clamp it still fits
  the 8-bit start, and a start beyond N/2 + 16 reads only the upper padding, the empty window that the
  clamp gives.
* 97 and 107. The next-track registers load every cycle but that of ``trk_load``, or every cycle. The top
  changes ``trk_phi`` and ``trk_off`` at a frame start and with late offsets up to edge s+4, raises
  ``trk_load`` in cycle s+4 and changes them next at the next frame start, edge s'+2, which is no earlier
  than the ``ring_load`` edge s+18. At every ``ring_load`` the registers therefore hold what ``trk_load``
  loaded. Only a bench on the quad's own ports can drive those inputs between the two loads, and the quad
  is tested where it stands, in the top's bench.

Commands
--------

Each ran from the repository root on the sources of this record::

   signoff run signoff/zrf_top.toml --only design,bench -j 4 --out build/h_bench/bench
   signoff run signoff/zrf_quad.toml --only design,bench -j 4 --out build/h_bench/bench_quad
   signoff run signoff/zrf_top.toml --only mutants -j 4 --out build/h_bench/mut_top
   signoff run signoff/zrf_quad.toml --only mutants -j 4 --out build/h_bench/mut_quad
   signoff run signoff/zrf_top.toml --only coverage -j 4 --out build/h_bench/cov_top
   signoff run signoff/zrf_quad.toml --only coverage -j 4 --out build/h_bench/cov_quad
   signoff run signoff/zrf_top.toml --only gatesim -j 4 --out build/h_bench/gates_top
   signoff run signoff/zrf_quad.toml --only gatesim -j 4 --out build/h_bench/gates_quad

====================  ==========================================================================
check                 result
====================  ==========================================================================
design, both levels   PASS, 12 runs, nothing reaching inside the design
bench, both levels    PASS, 12 of 12 runs
mutants, top          PASS in 534 s, 27 of 30 and 18 of 20
mutants, quad         PASS in 218 s, 29 of 30 and 18 of 20
coverage, top         PASS, lines 684 of 689, branches 263 of 266, as before
coverage, quad        PASS, lines 112 of 112, branches 31 of 31, as before
gatesim, top          PASS, 24 of 24 (each run on both netlists, from four starts)
gatesim, quad         PASS, 24 of 24
====================  ==========================================================================

The twelve runs took 16 s of simulation together in Verilator, the longest ``+test=tables`` with 6.9 s and
``+test=run_again`` with 0.4 s. All twelve also passed in the simulator, which gave the same spacings in
``+test=run_again``. The netlists were those of the last builds in ``build/zrf_top`` and
``build/zrf_quad``.
