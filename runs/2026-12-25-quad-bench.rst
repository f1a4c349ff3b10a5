Quad bench at the partition ports
=================================

The quad's sign-off now runs a bench of its own, ``zrf_quad_tb``, in place of the top's bench with the
quad taken as ``dut.u_quad0``. It drives ``zrf_quad`` as the interface describes (Androsace-ZRF interface,
section Partition ports) and judges ``res_valid``, ``res_data`` and ``scan_out`` at every falling edge of
``core_clk``, with ``scan_en`` held at 0 (section Outputs in every cycle). The expected values come from a
cycle model in ``zrf_quad_model_pkg``, written from the specification (Androsace-ZRF specification,
sections Track engine, Window, Match and choice, Positions and fit, Fit weights, Pipeline and latency and
Mask schedule). The package holds its own copy of the weight table rather than the constants of
``zrf_pkg``. The project's reference model evaluates whole frames and reads the masks as the macros hold
them, so it was not reused. The model takes the next-track registers into the current-track registers at
the ``ring_load`` edge, matches two edges later on the stores as they were before that edge, and expects
the result in the sixth cycle after ``ring_load``.

Every run starts with a core reset and then sends frames. ``ring_load`` comes 16 to 40 cycles after the
one before, which is the frame spacing at the top. Between two ring loads the bench drives:

* ``trk_load`` with new tracks in any cycle, one to three earlier loads of other tracks before it, a load
  in the ``ring_load`` cycle itself (section Where requests meet), or no load at all, so that the
  next-track registers keep their tracks;
* random values on ``trk_valid``, ``trk_phi``, ``trk_off`` and ``trk_tag`` in every cycle without
  ``trk_load``, including those between ``trk_load`` and ``ring_load``;
* the eight beats of each engine that has a track, in random order and on random edges from the match edge
  of the frame before up to the edge after ``ring_load``, sometimes only some beats or none, with extra
  writes to beats written again later or to an engine without a track;
* random values on ``ring_sl0`` to ``ring_sl3``, ``mask_engine``, ``mask_beat``, ``mask_data`` and
  ``scan_in`` while their strobes are low;
* core resets asserted at a random point in a cycle and released just after a rising edge, inside a frame
  or with results in flight. After some of them a ring load follows with no ``trk_load``, which must give
  no result.

The hits are random rings with hits planted on one road of each track, so that most results find a road.
The ``workload`` run drives the quad as the top does in sustained back-to-back frames: ``ring_load`` every
16 cycles, both engines with a track in every frame, the tracks on the pins from the cycle after
``ring_load`` and ``trk_load`` two cycles later, engine 0's beats on the next eight edges and engine 1's on
the eight after, and the ring buses filling word by word. Its road masks, offsets and hit density are those
of the top's workload.

===================  ================================================  ==========  =======  =====  ======
run                  emphasis                                          ring loads  results  found  resets
===================  ================================================  ==========  =======  =====  ======
``workload``         sustained frames as from the top                  400         800      733    0
``random``           all of the above                                  595         887      705    11
``random +seed=2``   all of the above                                  595         919      749    7
``tracks``           more extra, early and skipped loads               498         807      630    8
``windows``          offsets over the whole byte, phi_l 0 and 127      491         733      312    15
``fit``              single-bit masks, hits at the window ends         492         925      681    17
``masks``            kept and partial stores, more extra writes        492         638      510    9
``resets``           a reset after one frame in four                   356         466      381    100
===================  ================================================  ==========  =======  =====  ======

The eight runs took 1.8 s together in Verilator and also pass in the simulator, with the same stimulus
and the same counts.

Sign-off figures
----------------

Each command ran from the repository root, one at a time except coverage and mutants, which ran side by
side, on the netlists in ``build/zrf_quad``::

   signoff run signoff/zrf_quad.toml --only design,bench -j 4 --out /var/cache/zrf/h_quadbench/bench
   signoff run signoff/zrf_quad.toml --only coverage -j 4 --out /var/cache/zrf/h_quadbench/cov
   signoff run signoff/zrf_quad.toml --only mutants -j 4 --out /var/cache/zrf/h_quadbench/mut
   signoff run signoff/zrf_quad.toml --only gatesim -j 4 --out /var/cache/zrf/h_quadbench/gates
   signoff run signoff/zrf_quad.toml --only power -j 4 --out /var/cache/zrf/h_quadbench/power

============================  ================================  ================================
figure                        top's bench (release record)      quad bench
============================  ================================  ================================
design, bench                 PASS, 12 runs                     PASS, 8 runs, 8 passed
RTL simulation                19.8 s                            1.8 s
bench cycles (workload)       1,945                             6,428
lines                         112 of 112                        112 of 112
branches                      31 of 31                          31 of 31
mutants, all                  29 of 30                          29 of 30 (1 more equivalent)
mutants, control              18 of 20                          20 of 20
gatesim                       PASS                              PASS, 16 of 16
power, workload               9.289 mW                          9.505 mW
============================  ================================  ================================

Mutants 97 (``trk_load`` inverted for ``next_offsets``) and 107 (``trk_load`` stuck at 1 for
``next_phi``) are now caught. Every run but ``workload`` fails on both, and sign-off names
``test=resets``. The first error of mutant 97::

   BENCH ERROR at 839.537 ns (cycle 89): engine 0: result 000002 (z0 0 cot 0 pattern 0000 tag 2), expected 1acaf2 (z0 53 cot -54 pattern 1111 tag 2); phi_l 55 offsets f90417fd tag 2 ...

The one survivor is mutant 0, the upper clamp of the window start stuck off, which the earlier record
(Surviving mutants and two directed checks) shows to change no output. The ``windows`` run drives starts
beyond the half ring in every superlayer, and a start of at most 254 still reads only the empty upper
padding. Mutant 26 was proved equivalent.

Gate-level simulation ran all eight runs on the synthesized and the final netlist, each from three random
starts and from all ones. Power on the workload is 9.505 mW (internal 5.550, switching 3.955, clock 2.514),
with the activity of all 62,177 pins annotated, 2.3% above the 9.289 mW that the top's workload gave. The quad's workload keeps both engines busy in every frame from its
first cycle to its last.

To show that the bench catches a fault, a scratch copy of the project was made from the tracked files,
and its ``rtl/zrf_engine.sv`` was changed so that, among roads hit in all four superlayers, the highest
road wins a tie instead of the lowest (the second selection loop of the choice runs upward). In that copy::

   signoff run signoff/zrf_quad.toml --only bench -j 4 --out /var/cache/zrf/h_quadbench/fault/bench

failed all eight runs (``FAIL bench 0 of 8 items passed``), the first with::

   BENCH ERROR at 282.990 ns (cycle 30): engine 1: result 1677f1 (z0 44 cot -9 pattern 1111 tag 1), expected 0c05f1 (z0 24 cot 5 pattern 1111 tag 1); ...

Not done or not checked
-----------------------

* The record in ``runs/signoff.csv`` still holds the quad's bench and power figures of the top's bench
  (``bench_cycles`` 1945, ``bench_latency_cycles`` 17, ``bench_tracks_per_frame`` 8, ``power_mw``
  9.28949). The quad bench prints no latency or tracks per frame figures, and its power is 2.3% higher,
  so the record check fails until a run with ``--record`` renews them. No whole sign-off of the quad was
  run with this bench.
* Ring loads closer than 16 cycles are not driven. The interface gives no minimum spacing, and the top
  never issues them closer than a frame.
* What the mask stores hold after a core reset is not judged. The bench writes all eight beats of an
  engine before its next match.
* Only ``ENGINES = 2`` was run. The bench and the model follow ``zrf_pkg::ENGINES``, but a build at 1 was
  not tried.
* Scan shift is left to the scan shift simulation. Here ``scan_en`` stays 0 and ``scan_out`` must be 0.
