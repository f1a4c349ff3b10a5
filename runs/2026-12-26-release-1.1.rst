Release 1.1: a functional ECO on the released top
=================================================

Release 1.1 changes two things in the top's register block (the interface, section Changes from release
1.0): STATUS.BIST_DONE reads the done flag masked by the registered busy flag, so that STATUS never shows
BIST_BUSY and BIST_DONE together, and a read-only ID register at 0x018 reads 0x5A520101. It was made as an
ECO on the routed 1.0 top database. The 1.0 sources, the top's bench, the flow and the 1.0 top
configuration are unchanged, so ``make`` still builds the 1.0 layout. ``eco/rtl.patch`` and ``eco/bench.patch`` change a copy
of the sources in ``build/eco/src``, which is synthesized only as the reference of the checks, and
``eco/eco.tcl`` edits the finished 1.0 database into the 1.1 layout in ``build/eco/zrf_top``.
``signoff/zrf_top_eco.toml`` judges it with the locked top limits, a frozen table and goals of its own.

Every figure below comes from one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
b9c19df, with an empty build folder, at the pinned 6 threads, unless a paragraph names another run.

The release 1.0 base
--------------------

The fresh clone rebuilt the 1.0 top from the unchanged sources bit for bit. ``make base-check``
compares the rebuilt files with the checksums of the release 1.0 sign-off build (a fresh clone of commit
85d5442), kept in ``eco/release_1.0.sha256``::

   zrf_quad/08_finish.def: OK
   zrf_quad/zrf_quad.lef: OK
   zrf_quad/zrf_quad_slow.lib: OK
   zrf_quad/zrf_quad_typical.lib: OK
   zrf_quad/zrf_quad_fast.lib: OK
   zrf_top/08_finish.def: OK

The top's DEF has md5 620bdcc9aa0fd01baaf737ed047edaf7, as at 1.0. The check failed as it should on a
copy of the checksum file with one digit changed (``1 computed checksum did NOT match``).

The quad is untouched: its DEF, LEF and three Liberty views have the checksums above, and its GDS, whose
bytes differ in the time stamps, equals that of the 1.0 build by layout
(``klayout -b -r scripts/gds_compare.py``: ``GDS COMPARE: ... top zrf_quad, 154 and 154 cells, equal``). The
same script finds the 1.1 top's GDS different from the 1.0 top's. The quad had a whole sign-off run in the
same ``make signoff``, for the levels check of the top.

The ECO
-------

The script reads ``build/zrf_top/08_finish.odb``, removes the fill and records the place, orientation and
master of every other cell. It then adds the new logic, finding the nets that it joins by query and
naming the release bit pairs as synthesis of the changed sources names them:

=====================================  ================  =====  ============================================
cells                                  kind              count  function
=====================================  ================  =====  ============================================
``u_regs.id_select_nor_0..4``          nor4_1, nor3_1    5      ID select: an accepted aligned word read of
                                                                0x018 in the idle state
``u_regs.id_select_and_0..2``          and4_1, and3_1    3      ID select
``u_regs.g_release[i].u_bit.u_tie``    conb_1            16     release bit i, a tie cell each
``u_regs.g_release[i].u_bit.u_gate``   a21o_1            16     takes bit i into read data bit i
``u_regs.id_code[i]``                  or2_1             7      block code bits that are 1
``u_regs.id_error_clear``              and2b_1           1      clears the error flag for an ID read
``u_regs.bist_done_mask``              and2b_1           1      BIST_DONE masked by the busy flag
repair buffers                         buf_1 to buf_4    19     slew of the changed nets
=====================================  ================  =====  ============================================

The STATUS read of the done flag is found by tracing the flag through its buffers to the load whose cone
reaches read data bit 2 (``_06174_/B1``), and the mask goes in front of that load alone. Every new cell
starts at the centre of what drives it or beside the register it feeds, and takes the nearest free site
while every 1.0 cell is locked. The wires of the nets whose pins changed are destroyed, and these nets
and the new ones (142 in all) are routed by an incremental global route and a detailed route. After that first
route, 65 pins were over the 0.5 ns slew limit: the ``u_ahb.bridge_addr`` and ``bridge_write`` registers
are weak flops whose nets now also reach the select's gates, and the select drives 24 loads over
440 um. A repair round confined to the new and touched nets (every other cell and net under dont_touch)
added 19 buffers (8 on address and write nets, one on ``u_regs.bist_busy_q``, the rest in the select)
and routed their nets. No 1.0 cell was resized. The stage writes DEF, netlist and parasitics as the
finish stage does, and ``make eco`` the GDS and the timing views. It fails when a 1.0 cell moved or went,
when the router leaves a violation, or when setup or hold misses; it was seen to fail on a copy of the
script that removes one tap cell (``ECO: 1.0 cell TAP_TAPCELL_ROW_0_0 was removed``).

The flow's timing of the ECO at finish: setup +0.812 ns at ss and hold +0.129 ns at ff, against +1.090
and +0.129 for the 1.0 finish stage.

The frozen check of ``zrf_top_eco`` (start ``build/zrf_top/08_finish.def``, keep placement, clock tree,
pins, pin order, outline and ports) and its goals:

::

   PASS  frozen       6 of 6 items passed
   frozen placement, clock_tree, pins, pin_order, outline, ports: 0 changes each
   goals cells_added pass 68 (at most 100)
   goals cells_moved pass 0 (at most 0)
   goals cells_removed pass 0 (at most 0)
   goals nets_rerouted pass 158 (at most 200)

No cell was resized (``cells_resized`` 0). The goals were set after the first runs of the ECO stage
(which added 68 to 75 cells) and before its first sign-off run, from the ECO's own 49 logic cells with
room for the buffers that its routed nets need. Sign-off
counts 158 rerouted nets against the 142 of the script's own count, which leaves out the nets that only
the repair round made.

The first sign-off trial
~~~~~~~~~~~~~~~~~~~~~~~~

A first whole sign-off run of the ECO (commit fdf79fc, before the bench patch, in the working build)
failed bench, coverage, mutants and gatesim on the old bench, as expected, and also parasitics, power and
IR::

   fail ss_100C_1v60: 66 of 28941 loaded nets have no or partial parasitics (unrouted or open?): _01754_, ...
   error run: the parasitics do not fit the layout (net u_regs.g_release\[0\].u_bit.u_gate not found)

The ECO had named its new cells and nets with plain brackets (``u_regs.g_release[0].u_bit.u_gate``), while
the database keeps the brackets of a flattened name escaped, as synthesis writes them. DEF, Verilog and
SPEF then read the plain brackets as bus bits, so the nets at the new cells did not match between the
layout and the parasitics. The ECO now escapes every new name, and a parasitics run on the new layout
passed (3 of 3). Every other check of that trial passed, drc and lvs included; the frozen check gave 68
cells added, none removed, resized or moved, and 158 nets rerouted.

Before and after
----------------

The 1.0 column is the release 1.0 sign-off run of ``zrf_top`` (fresh clone of 85d5442); the 1.1 column is
the sign-off run of ``zrf_top_eco`` in this ``make signoff``.

==============================  ==============================  =============================
figure                          release 1.0 (zrf_top)           release 1.1 (zrf_top_eco)
==============================  ==============================  =============================
verdict                         SIGNOFF PASS, 30 passed         SIGNOFF PASS, 31 passed
setup slack, ss                 +1.084 ns                       +0.857 ns
hold slack, ff, func            +0.127 ns                       +0.127 ns
hold slack, ff, bist and shift  +0.096 ns                       +0.096 ns
worst data slew, ss             0.391 ns (an SRAM wmask pin)    0.391 ns (the same pin)
port skew, shift                0.840 ns                        0.841 ns
clock-pin slew, tt              123 ps                          123 ps
power                           218.69 mW                       219.55 mW
power, top's own cells          48.93 mW                        48.93 mW
power, SRAMs and quads          169.76 mW                       170.62 mW
static IR drop                  1.295% (23.31 mV)               1.298% (23.37 mV)
cell area                       315,493 um2                     315,880 um2
utilization                     60.72%                          60.72%
wire length                     3,138,862 um                    3,142,778 um
coverage, lines and branches    99.3%, 98.9%                    99.3%, 98.9%
mutants, all and control        27 of 30, 18 of 20              26 of 30, 18 of 20
==============================  ==============================  =============================

Setup loses 0.227 ns. The worst path now runs from ``u_regs.status_idle_q`` to ``u_regs.bridge_rdata[7]``,
through the 1.0 read multiplexer and then the release bit's a21o, which the ECO put in front of the
register; it keeps 0.857 ns. Hold, slew, skew and the clock are as at 1.0. The power of the top's own
cells rounds to the same 48.93 mW. The SRAMs and quads draw 0.86 mW more because each quad's power now
comes from the quad's own workload (9.505 mW against 9.289 mW), not from a change of the top. The
utilization figure is the same to two decimals: the 68 cells add 387 um2. The mutants of the ECO draw are
discussed under Not covered.

Flat timing across both levels, on the sign-off netlists and parasitics (``scripts/flat_timing``):

======  ======  ==========================  ==========================
mode    corner  release 1.0                 release 1.1
======  ======  ==========================  ==========================
func    ss      setup +0.976, hold +0.265   setup +0.856, hold +0.265
func    ff      setup +3.620, hold +0.109   setup +3.620, hold +0.109
bist    ss      setup +0.976, hold +0.265   setup +0.856, hold +0.265
bist    ff      setup +3.620, hold +0.096   setup +3.620, hold +0.096
shift   ss      setup +18.301, hold +0.370  setup +18.301, hold +0.370
shift   ff      setup +18.948, hold +0.096  setup +18.948, hold +0.096
======  ======  ==========================  ==========================

Equivalence and the bench
-------------------------

The equivalence check proves the ECO netlist equal to the changed sources (``make eco-equiv``, with the
quads and SRAMs as boxes and without the hints of the changed sources' synthesis, which the ECO netlist
does not come from). Sign-off's equiv compares the ECO netlist with the synthesized changed sources, and
its rtl check with the changed sources themselves.

The bench change is in the existing twelve runs. bist_clean and bist_faults now sample STATUS in exactly
one core cycle, the last cycle of BUSY (30,725) and the first with DONE (30,726), and bist_clean writes
CTRL (setting RUN) and BIST_CTRL (START) in cycle 30,726 and expects OKAY. ID is read after reset, during
BIST and after core resets, and the errors run checks that writes and byte or halfword accesses to ID get
ERROR. On the 1.0 sources the new bench fails six runs::

   bist_clean:  STATUS 00000006 in cycle 30725 of a BIST run, expected 00000002
   bist_faults: STATUS 0000000e in cycle 30725 of a BIST run, expected 0000000a
   errors:      ID at 0018 reads 00000000, expected 5a520101
   review:      ID after reset at 0018 reads 00000000, expected 5a520101
   resets (seeds 1 and 2): ID after a core reset at 0018 reads 00000000, expected 5a520101

The checks in cycle 30,726 and the write responses are the same in both releases, so they pass on 1.0
too; they hold the other side of the moved boundary. A copy of the bench with its cycle count moved one
cycle late failed the 30,725 reads, and one moved one cycle early failed the 30,726 read and both writes.
The exact timing rests on one measured figure that the documents do not give: a request presented on a
falling fabric edge is launched on the rising fabric edge 50 ns later.

The old bench fails on the changed sources as expected (a first sign-off trial with it:
``STATUS 0000000a in cycle 30725 or 30726 of a BIST run, expected 0000000e or 0000000d``).

A change of the release in metal
--------------------------------

``make release-trial`` ran ``eco/release_change.tcl`` with release 1.2 on a scratch copy of the ECO
database (``build/release_trial``). It found the pairs by name and moved A2 of bits 0 and 1 to the other
output of their own tie cells, routed the four nets again and wrote a new database::

   RELEASE: bits 0,1 moved to the other tie output for release 1.2
   RELEASE: 0 router violations

In the same clone, after ``make signoff``, ``signoff/zrf_top_release_trial.toml`` judged the trial
against the 1.1 layout (``signoff run signoff/zrf_top_release_trial.toml --only lock,frozen -j 6 --out
build/signoff_trial``)::

   PASS  frozen       7 of 7 items passed, 99 s
   base_layers pass 0 changes
   placement, clock_tree, pins, pin_order, outline, ports pass 0 changes
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4

The four rerouted nets are the HI and LO nets of bits 0 and 1. The trial is a scratch copy: it is no
release, and its netlist is not equal to the 1.1 sources.

``scripts/id_read`` then ran the review run on the trial's routed netlist, with the quad netlist and the
kit's cell models, and read ``5a520102`` at 0x018 (BENCH PASS with ``+id=5a520102``). With the 1.1 value
expected on the same netlist it fails (``ID after reset at 0018 reads 5a520102, expected 5a520101``), and on
the 1.1 netlist it reads ``5a520101``.

The core clock tree
-------------------

The tree stays frozen in this release: the clock report of the ECO gives the same arrivals as at 1.0
(core_clk at ss 6.665 to 7.527 ns over 20,275 sinks, skew 0.862 ns). Where its depth comes from is
measured in the clock tree record (runs/2026-12-25-clock-tree-depth.rst). In short, the quads' clock
pins arrive at 4.40 to 4.55 ns at ss and the top registers 2.46 ns later, which is the quads' inside
insertion delay (2.58 ns in their slow view). Replays of the tree builder on the release placement show
that this balance costs the top registers 1.2 to 1.3 ns and about 4.4 levels, and no buffers; the rest
(5.2 to 5.3 ns over 10 to 14 levels) is the depth that the builder gives from the west pin. The route to
the far quad adds only 0.17 to 0.20 ns of wire delay, but its paths wander 2.7 to 3.2 mm. A tree drawn
from the floorplan (root at the pin, a met5 trunk with a clkbuf_16 every 550 um, taps, branches and
leaves from the register locations), timed as an estimate, brings the top registers to 5.97 ns mean with
718 buffers, against 6.91 ns and 1,078. The far quad plus 2.58 ns bounds any tree from the west pin at
about 6.0 ns. The clock power saving of such a tree could not be estimated consistently with sign-off and
is not claimed beyond the 1.9 mW that the fanout-one buffers draw.

Summary of the run
------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of b9c19df, with an empty build folder, took
3,096 s (51.6 minutes)::

   build-zrf_quad           pass     72 s
   build-zrf_top            pass    221 s
   build-eco                pass     85 s
   equiv-zrf_quad           pass     10 s
   equiv-zrf_top            pass      4 s
   equiv-eco                pass      5 s
   base-check               pass      2 s
   run-zrf_quad             pass    543 s
   run-zrf_top_eco          pass   2042 s
   reset-xcheck             pass      2 s
   collar-check             pass     13 s
   flat-timing              pass     31 s
   clock-report             pass     34 s
   floorplan-checks         pass      5 s
   exceptions-check         pass     23 s
   scan-shift-zrf_quad      pass      0 s
   scan-shift-zrf_top       pass      4 s
   0 of 17 steps failed

Verdicts::

   SIGNOFF PASS zrf_quad: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS zrf_top_eco: 31 passed; not applicable: rebuilt, faults, record

The recorded figures are in runs/signoff.csv (commit 6d6f8d7). The project's checks in that run all
judged the 1.1 top: flat timing (6 views, 0 failed), scan shift through 41 of 41 chains and the bridge
noise pass, the four-state reset check on the changed sources and on the ECO netlist, the collar rule on
the ECO netlist (9 macros, 0 violations), the clock report (10 clock views, 0 failed), the floorplan
checks (12 of 12 at the top, on the ECO's DEF) and the exception assertions (12 of 12 runs of the 1.1
bench). The layout built in the clone equals that of the working build (ECO DEF md5
497d46ff2142b94146b5d3db9c8b8bd7 in both).

``make handoff`` in the same clone wrote the 28 views and SHA256SUMS; the top's GDS, LEF, Liberty,
netlist, parasitics and constraints are those of the 1.1 top (its GDS is byte for byte the ECO's), and
the quad's are the unchanged ones.

The release bars then ran in the same clone on commit 6d6f8d7 (which adds the recorded figures and the
layout picture), each as a run of its own with its own output folder::

   signoff run signoff/zrf_quad.toml --release -j 8 --out build/signoff_release/zrf_quad
   SIGNOFF PASS zrf_quad: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

   signoff run signoff/zrf_top_eco.toml --release -j 8 --out build/signoff_release/zrf_top_eco
   SIGNOFF PASS zrf_top_eco: 32 passed; not applicable: rebuilt, faults

Their record checks compared the figures with runs/signoff.csv (``record 15 of 15`` at the quad and
``19 of 19`` at the ECO), and the ECO's frozen check passed again (6 of 6). They took 372 s and 1,728 s.

Continuous integration
----------------------

``.ci/run`` (``make ci``) in a fresh clone of fb9ed1c, with an empty HOME and build folder, passed 19 of
19 steps in 1,414 s (23.6 minutes) at the pinned 6 threads. The steps that release 1.1 adds took 194 s
(the ECO's bench and coverage), 420 s (its mutants), 86 s (the ECO stage with the synthesis of the
changed sources and the views), 5 s (its equivalence) and 2 s (the base checksums); the quad's bench took
39 s and its mutants 70 s on its own bench. The 1.0 top's mutants no longer run in CI, since its sources
and bench are frozen. The commits after fb9ed1c change comments and records only.

Not covered
-----------

- Memory timing still rests on the SRAMs' typical-only Liberty with a 10% derate, so every figure into
  or out of a macro, and the power and IR figures, are estimates.
- The ECO's mutants are 26 of 30 in the main draw (1.0: 27 of 30) and 18 of 20 in the control draw.
  Survivors 9, 12 and 24 (23 at 1.0, numbered one later since the draw holds the new module) and 96 and
  100 are those that the mutants record argues. 13 is new: the select inverted at A1 of release bit 13's
  gate. That bit is 0, so the gate's output is its B1 input whatever A1 is; the mutant changes no output,
  but the prover does not see through the tie cell, and no test can catch it.
- The bench's exact STATUS and write cycles rest on the measured fabric launch delay named above.
- The 1.0 top's mutants are no longer run in CI, since its sources and bench are frozen; the ECO's
  mutants stand for the top.
