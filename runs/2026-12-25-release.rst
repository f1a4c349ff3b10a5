Release 1.0 sign-off
====================

The release figures come from one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
85d5442, with an empty build folder, at the pinned 6 threads. It rebuilt both levels from RTL to GDS,
ran the sign-off command on each level and then every project check, and took 2,984 s (49.7 minutes).
The layouts it built are bit for bit those of the working build (same DEF checksums at both levels).
A first attempt with ``--record --release`` together stopped at once (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), so the release bars ran afterwards
as runs of their own, on the recorded figures of commit 157b5c0.

Summary
-------

::

   build-zrf_quad           pass     85 s
   build-zrf_top            pass    251 s
   equiv-zrf_quad           pass      9 s
   equiv-zrf_top            pass      4 s
   run-zrf_quad             pass    705 s
   run-zrf_top              pass   1853 s
   reset-xcheck             pass      2 s
   collar-check             pass      9 s
   flat-timing              pass     21 s
   clock-report             pass     23 s
   floorplan-checks         pass      4 s
   exceptions-check         pass     13 s
   scan-shift-zrf_quad      pass      1 s
   scan-shift-zrf_top       pass      3 s
   0 of 14 steps failed

Verdicts::

   SIGNOFF PASS zrf_quad: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS zrf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The release bars then ran in the same clone, on commit 157b5c0 (which adds the recorded figures and
the layout picture), each as a run of its own with its own output folder::

   signoff run signoff/zrf_quad.toml --release -j 6 --out build/signoff_release/zrf_quad
   SIGNOFF PASS zrf_quad: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

   signoff run signoff/zrf_top.toml --release -j 6 --out build/signoff_release/zrf_top
   SIGNOFF PASS zrf_top: 31 passed; not applicable: frozen, rebuilt, faults

Their record check compared the figures with runs/signoff.csv (``record 17 of 17`` at the quad and
``19 of 19`` at the top), and they gave the same figures as the recorded runs.

Figures
-------

==============================  ====================  ====================
figure                          zrf_quad              zrf_top
==============================  ====================  ====================
setup slack, ss                 +0.727 ns             +1.084 ns
hold slack, worst mode at ff    +0.109 ns             +0.096 ns (bist, shift)
clock-pin slew at tt            121 ps                123 ps
port skew                       0.051 ns              0.840 ns (shift)
static IR drop                  0.018% of 1.0%        1.29% of 2.0%
power                           9.3 mW                218.7 mW
utilization, final              71.6%                 60.7%
die                             263,424 um2           5,412,050 um2
synthesized cells               13,582                9,940 (64,221 in all)
lines and branches covered      100%, 100%            99.3%, 98.9%
mutants, all and control        29 of 30, 18 of 20    27 of 30, 18 of 20
bench workload                  -                     8 tracks a frame, latency 17 cycles, 1,945 cycles
==============================  ====================  ====================

Top against flat timing
-----------------------

The top's own sign-off times each quad by its Liberty view. Flat timing reads both levels' final
netlists and sign-off parasitics, the four quads with ``read_spef -path``. Slack in ns:

======  ======  ===========================  ===========================
mode    corner  top, quad Liberty            flat
======  ======  ===========================  ===========================
func    ss      setup +1.084, hold +0.263    setup +0.976, hold +0.265
func    ff      setup +3.619, hold +0.127    setup +3.620, hold +0.109
bist    ss      setup +1.084, hold +0.263    setup +0.976, hold +0.265
bist    ff      setup +3.619, hold +0.096    setup +3.620, hold +0.096
shift   ss      setup +18.300, hold +0.370   setup +18.301, hold +0.370
shift   ff      setup +18.949, hold +0.096   setup +18.948, hold +0.096
======  ======  ===========================  ===========================

The abstract reads 0.108 ns more setup slack at ss than flat timing, and 0.018 ns more hold in func at
ff, so a chip that times the block by its views should keep that much in hand. The flat worst setup path
ends inside a quad; the worst flat hold in shift at ff is ``u_offset_table.u_macro/addr0[6]``, a path into
an SRAM whose timing is an estimate (typical-only view with a 10% derate).

The finish stage's own timing and sign-off's agree within 0.03 ns at both levels: zrf_quad setup +0.700
against +0.727 and hold +0.111 against +0.109, zrf_top setup +1.090 against +1.084 and hold +0.129
against +0.127 (functional mode at ff, the one mode that the finish stage times).

Project checks
--------------

- Scan shift: 8 of 8 chains of the quad and 41 of 41 of the top flush, with the chain maps that the
  flow wrote; the bridge noise pass of the top also passes 41 of 41 with 359 pins driven.
- BIST: ``+test=bist_clean`` and ``+test=bist_faults`` pass in the sign-off bench on the RTL and in its
  gate-level runs on the synthesized and the final netlists, each from four start states
  (``passes from seed1, seed2, seed3, ones``). bist_faults plants stuck-at faults, coupling faults
  between bits of one word (same parity included) and between words in all nine macros over two runs,
  and checks BIST_RESULT and the first failing address of every macro. The faults sit in the memory
  cells, so reads on both ports see them and both captures are compared; no fault is planted in one
  port's read path alone.
- Collar rule, on the routed netlist: 9 macros, 497 functional inputs, 576 read data pins, 0 violations.
- Four-state reset check: 0 unknown outputs in 399 core and 188 fabric cycles after reset, on the RTL
  and on the final netlists.
- Clock report: 10 clock views, 0 failed (core tree skew 0.862 ns at ss, port registers within the port
  skew above).
- Floorplan checks: 12 of 12 at the top (outline 3,290 x 1,645 um, ratio 2.000, channels 39.10 um), and
  the quad's all pass.
- Exception assertions: 12 of 12 bench runs pass with the table read select assertion bound in.
- Equivalence: both final netlists proved equal to the RTL.

Hand-off
--------

``make handoff`` in the same clone, after the run, wrote 28 views and SHA256SUMS: GDS, LEF, netlist,
chain order and chain map of each level, Liberty and SPEF at ss, tt and ff, SDC of each mode, and the BIST
register map. None is committed.

Not covered
-----------

- Memory timing rests on the SRAMs' typical-only Liberty with a 10% derate, so every figure into or out
  of a macro is an estimate.
- Three top mutants and one quad mutant of the main draw survive; the mutants record gives why.
- The chip's share of the 3% IR budget is none by the limits; the measured drops leave about 1.7% unused.
