Top closure: data slew, flat timing, shift hold
==============================================

This record covers the runs that decided the last layout changes of the top after the RTL freeze. The
layout of each step was built by the flow of the commit named, in a scratch build folder, and judged by
``signoff run`` with ``--only electrical,slack,clocks`` (antenna and routing added for the last one) on a
copy of the top's configuration that pointed at that folder. The quad was not changed.

Data slew on the static test net
--------------------------------

The recorded top run before this work ended SIGNOFF OPEN on one item, electrical, with 12 pins over the
constraints' 0.5 ns data slew limit at ss (worst ``u_collar_offset.u_mux_csb0/S1``, 1.04 ns). Reading the
nets behind those pins showed two causes, both nets that the flow's timer treats as constants and the
sign-off timer does not.

- ``test_mode`` runs from its south pin to the nine collars and the two clock muxes. Every mode holds it
  by case analysis, so the flow's repair saw no slew on it.
- The collars' chip select muxes take a constant 1 on A2 and A3. Synthesis gives the 36 inputs one
  tie-high cell, and the tie split at placement leaves it whole, since the collar muxes are under
  dont_touch (``RSZ-9924 1 tie(s) keep several loads, up to 36``). Repair then buffered that net across
  the die, and its far end reached 0.525 ns at ss in sign-off, 0.499 ns in the flow's own extraction.

The fix, in ``flow/zrf_top/static.tcl``: the clock tree stage and each round of the routed repair run an
electrical repair with the case on ``test_mode`` lifted for that pass alone and a 20% slew margin; the
clock tree stage gives each collar input its own tie cell, with the muxes' dont_touch lifted for the
split alone; and the routed repair repeats its slew repair (at most three rounds) while pins stay over
the limit. A first build with the test_mode repair alone (no margin, one round) left 7 pins at
0.520 ns. A 20% margin in one round gave 15 pins at up to 0.723 ns, where the routes of the repaired
nets ran longer than their estimates. Rounds repeated while pins stayed over the limit left 3 pins at
0.525 ns, all on the tie net, which the tie split removed.

==========================  ============  ==============  ============  ============  ============
figure                      recorded run  test_mode only  20% margin    rounds        tie split
==========================  ============  ==============  ============  ============  ============
pins over 0.5 ns at ss      12            7               15            3             0
worst data slew at ss       1.04 ns       0.520 ns        0.723 ns      0.525 ns      0.391 ns
setup slack (ss)            +0.832 ns     +0.701 ns       passed        passed        +1.084 ns
hold slack (ff)             +0.074 ns     +0.111 ns       passed        passed        +0.096 ns
port skew in shift          0.78 ns       passed          not read      not read      0.84 ns
==========================  ============  ==============  ============  ============  ============

The last column is the build of commit 20eb715, which the real build folder reproduced bit for bit
(same DEF checksum). Its routed repair logged ``21 pins over the slew limit`` after routing, 4 after the
first round and 0 after the second.

Flat timing on the sign-off parasitics
--------------------------------------

``scripts/flat_timing`` now reads each level's ``layout/final.v`` and ``parasitics/CORNER.spef`` from
its sign-off output, the quads with ``read_spef -path``, and fails on a missing file or mode. It was
seen to fail in a ``make signoff`` whose sign-off runs had not run (``flat_timing: missing
build/signoff/zrf_top/layout/final.v``). On the
recorded layouts, flat shift hold at ff was +0.004 ns with the flow's own extraction and +0.066 ns with
sign-off's. The path is the same in both, from ``ahb_hwdata[21]`` to ``u_ahb.phase_wdata_q[21]/D``: an
AHB input, whose shift-mode budget counts from the mean arrival of both trees, into a fabric register
that the four delay cells ahead of the fabric mux clock 0.07 ns after that mean. The flow timed only
the functional mode, so no stage ever repaired hold in shift. The routed repair now adds the shift mode
at the fast corner as a scene of its own (``read_hold_modes``), and hold repair covers it: on the last
build the shift scene went from -0.009 ns after routing to +0.103 ns after the repair.

=========  ======  ==============================  ==============================
mode       corner  recorded layouts (setup/hold)   last build (setup/hold)
=========  ======  ==============================  ==============================
func       ss      +0.831 / +0.235                 +0.976 / +0.265
func       ff      +3.582 / +0.074                 +3.620 / +0.109
bist       ss      +0.831 / +0.235                 +0.976 / +0.265
bist       ff      +3.582 / +0.074                 +3.620 / +0.096
shift      ss      +18.304 / +0.383                +18.301 / +0.370
shift      ff      +18.945 / +0.066                +18.948 / +0.096
=========  ======  ==============================  ==============================

Both columns are in ns on sign-off parasitics. The last build's worst flat hold in shift at ff is now
``u_offset_table.u_macro/addr0[6]`` (+0.096 ns), a path into an SRAM whose timing is an estimate.

Flow against sign-off timing
----------------------------

On the build of the second top run the flow read about 0.9 ns more setup slack than sign-off. That
build could not be made again: a build of its flow files (commit 1d3fffd with the constraints and
Makefile of commit 7db84f4, the quad unchanged) stopped at global routing with ``GRT-0116``, so it was
not the build that had routed then. Three possible causes were tested on the later builds.

- The two timers. The flow's timer and sign-off's, given the same netlist, parasitics and constraints,
  gave the same slack to the picosecond on a path into an SRAM address pin, also with a load that
  drove its slew to 6.3 ns, far beyond the SRAM tables (slack +3.610 ns in both). SRAM table
  extrapolation and the timers themselves are therefore not the cause.
- Extraction. The flow's own and sign-off's extraction of the same routed top differ by 1.3% in total
  capacitance (641.6 and 632.9 pF at ss), by up to 30% on single nets.
- Constant nets. The flow's timer gives no slew to a net that case analysis or a tie cell holds, and
  sign-off's does. This hid the data slew item above, but it does not move setup slack.

The gap is therefore not explained on the build where it was seen. Every build since agrees:

==========  ==========================  ==========================
level       flow, finish stage          sign-off
==========  ==========================  ==========================
zrf_quad    setup +0.700, hold +0.111   setup +0.727, hold +0.109
zrf_top     setup +1.090, hold +0.129   setup +1.084, hold +0.127
==========  ==========================  ==========================

Hold is that of the functional mode at ff in both columns. Sign-off's worst hold of the top, +0.096 ns,
is in the bist and shift modes, which the finish stage does not time.

CI
--

A trial of the top's flow at 4 threads, from placement on, finished in about three and a half minutes
on the current flow, with the routed repair's router at 165, 16, 32, 4, 4 and 1 violations over its
iterations and 0 at the end. The 5 to 11 violations that a CI trial on b320e6e was still working on
after 20 minutes were not seen again, so where they sat could not be read, and no fix was made for them.

``.ci/run`` (``make ci``) in a fresh clone of e872141, with an empty HOME and build folder, passed 14 of
14 steps in 1,352 s (22.5 minutes) at the pinned 6 threads. The benches took 151 and 154 s, the quad's
mutants 186 s. On the release commit f1e0dda, which adds the exception assertions as a fifteenth step,
it passed 15 of 15 in 1,317 s (22.0 minutes): benches 162 and 188 s, exception assertions 15 s, mutants
187 and 394 s, the quad's flow 70 s and the top's 128 s, early sign-off 19 and 105 s.
