# Androsace-ZRF

Androsace-ZRF is the stereo z-road finder of a drift-chamber Level-1 track trigger, in sky130
(sky130_fd_sc_hd and sky130_sram_macros) at 106 MHz. Every 16-cycle frame it takes the hits of four stereo
superlayers and up to eight 2D tracks, cuts a 16-segment window per superlayer at each track's predicted
stereo offset, matches it against 16 road masks, and returns z0, cot theta, the hit pattern and the tag of
every track. The chip is one top level, `zrf_top`, with nine SRAMs, memory BIST and scan, and four copies of
the hardened partition `zrf_quad`, one for each quadrant of phi, each with two track engines.

![zrf_top layout](runs/zrf_top.png)

The design is specified in [doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and the review findings with the runs that cover them in
[doc/design_review.rst](doc/design_review.rst). Integration notes are in
[doc/integration.rst](doc/integration.rst). Runs and their records are in [runs/](runs/runs.rst).

## Targets and results

This is release 1.1, a functional ECO of the routed release 1.0 top (section Status). Every figure below
comes from the release 1.1 run, one `make signoff SIGNOFF_ARGS=--record` from a fresh clone of commit
b9c19df (record [runs/2026-12-26-release-1.1.rst](runs/2026-12-26-release-1.1.rst)), unless the row names
another run. "quad run" and "ECO run" are its `signoff run signoff/zrf_quad.toml --record` and `signoff
run signoff/zrf_top_eco.toml --record`, and "flat timing" is its `scripts/flat_timing` on the netlists and
parasitics that those two runs wrote.

| target | limit | measured | commit, run |
|---|---|---|---|
| sign-off, quad | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | b9c19df, quad run |
| sign-off, top (release 1.1 ECO) | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, frozen check included | b9c19df, ECO run |
| release bars | `signoff run --release` passes | PASS at both levels (29 and 32 checks passed) | 6d6f8d7, release runs |
| ECO: 1.0 cells moved or removed | 0 (goal) | 0 moved, 0 removed, 0 resized | ECO run (frozen) |
| ECO: cells added | at most 100 (goal) | 68 (49 logic cells and 19 repair buffers) | ECO run (frozen) |
| ECO: nets routed again | at most 200 (goal) | 158 | ECO run (frozen) |
| ECO: frozen placement, clock tree, pins, pin order, outline, ports | no change | no change | ECO run (frozen) |
| 1.0 base rebuilt | the 1.0 checksums | top DEF md5 620bdcc9..., quad DEF, LEF and Liberty equal; quad GDS equal by layout | base-check of the release 1.1 run |
| release change in metal | base layers kept | minor release 2 by moving two wires: no cell added, moved or resized, 4 nets rerouted, ID reads 0x5A520102 | release trial in the same clone |
| core clock, quad | 9.433 ns at ss 1.60 V 100 C, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.727 ns | quad run |
| hold, quad | 0.05 ns uncertainty, every corner | +0.109 ns (ff) | quad run |
| core clock, top | as above | setup slack +0.857 ns (1.0: +1.084) | ECO run |
| hold, top | as above | +0.096 ns (bist and shift at ff) | ECO run |
| flat timing across both levels | no negative slack, func, bist and shift at ss and ff | setup +0.856 ns (ss), hold +0.096 ns (ff), on the sign-off parasitics | flat timing |
| tracks per frame | at least 8 | 8 | ECO run, bench workload |
| latency | at most 18 cycles | 17 | ECO run, bench workload |
| quad starting utilization | 64% | 64% at floorplan (649.98 x 405.28 um), 71.6% final | quad flow, quad run |
| top starting utilization | 58% | 58.0% at floorplan, 60.7% final | top flow (utilization.tcl), ECO run |
| outline | under 7 mm2, 2:1 landscape; frozen outline as the goal | 3,290 x 1,645 um, 5.412 mm2; quad 263,424 um2 | ECO run, quad run (goals) |
| channels between quads | at most 40 um | 39.10 um | floorplan check of the release 1.1 run |
| static IR drop, quad share | 1.0% | 0.019% | quad run |
| static IR drop, top share | 2.0% | 1.30% | ECO run |
| scan chains | at most 700 flops, one domain, none across a level | quad 8 of 479 or 480; top 8 core chains of 614 or 615 and a fabric chain of 143; all 41 flush | floorplan check and scan shift of the release 1.1 run |
| clock-pin slew at typical | 150 ps | quad 121 ps; top 123 ps | quad run, ECO run |
| port skew in shift | 1.2 ns | top 0.84 ns | ECO run |
| data slew | 0.5 ns (the constraints' limit) | top 0.391 ns worst at ss | ECO run |
| coverage | 90% of lines and branches | quad 100% and 100% on its own bench; top 99.3% and 98.9% | quad run, ECO run |
| mutants | 85% of 30, 70% of 20 | quad 29 of 30, 20 of 20 on its own bench; top 26 of 30, 18 of 20 | quad run, ECO run |
| cells | about 110,000 in all | quad 13,582 synthesized, top 10,072 with quads and SRAMs as boxes (64,337 in all), by the synthesis of the 1.1 sources | quad run, ECO run |
| power | none set | top 219.6 mW (170.6 mW of it in the SRAMs and quads, an estimate); quad 9.50 mW on its own workload | ECO run, quad run |

ENGINES stays at 2, the top of its accepted range, since 1 would give about 41,600 cells in all (7,909 a
quad) and 2 gives the nearest count to 110,000.

## Status

Release 1.1, from commit b9c19df (figures recorded in 6d6f8d7). It is signed off: one `make signoff` from a
fresh clone gave SIGNOFF PASS at `zrf_quad` and on the ECO configuration `zrf_top_eco`, whose frozen check
passed, and flat timing, scan shift through all 41 chains, the four-state reset check, the collar rule on
the routed netlist, the clock report, the floorplan checks and the exception assertions all passed on the
ECO's top in that run. The release bars (`signoff run signoff/NAME.toml --release`) then passed at
`zrf_quad` and `zrf_top_eco` on the recorded figures. `signoff/pending` is empty.

What changed from release 1.0 (commit c568c8c, figures from 85d5442):

- STATUS.BIST_DONE reads the BIST done flag masked by the registered busy flag, so STATUS never reads
  BIST_BUSY and BIST_DONE together, and BIST_DONE first reads set one core cycle later (30,726 cycles after
  the start pulse). A CTRL or BIST_CTRL write in the cycle in which BIST_BUSY first reads clear gets the
  response for BIST_BUSY clear.
- A read-only ID register at 0x018 reads 0x5A520101 (block code 0x5A52, release 1.1); a write gets ERROR.
  Each of its 16 release bits is a kept tie cell and gate, so a later release changes a bit in metal
  alone ([doc/integration.rst](doc/integration.rst), section Release changes in metal).
- The quad has a bench of its own at its ports, which is its sign-off bench; it catches the quad mutants
  97 and 107 that survived at 1.0, and the quad's power now comes from its own workload.

How the release is built: `rtl/`, the top's bench, `flow/` and `signoff/zrf_top.toml` are those of 1.0 (the
RTL is frozen at b320e6e, [runs/2026-12-25-rtl-freeze.rst](runs/2026-12-25-rtl-freeze.rst), and has not
changed since), so `make` (or `make views DESIGN=zrf_top`) rebuilds the 1.0 layout, bit for bit at 6
threads; `make base-check` compares its DEF and the quad's DEF, LEF and Liberty with the 1.0 checksums in
`eco/release_1.0.sha256`. `make eco` applies `eco/rtl.patch` and `eco/bench.patch` to a copy of the sources
in `build/eco/src`, synthesizes that copy as the reference of the checks, and runs the ECO script
`eco/eco.tcl` on the finished 1.0 database; the 1.1 top is in `build/eco/zrf_top`. The ECO added 68 cells
(49 of logic and 19 repair buffers) in free sites beside the register block, moved, removed and resized no
1.0 cell, and routed 158 nets again (sign-off's count). The change was reviewed once, by reading, before it
was made (findings ECO-1 to ECO-5 in [doc/design_review.rst](doc/design_review.rst)). `make handoff` packs
the 1.1 top and the unchanged quad.

CI (`.ci/run`, which calls `make ci`) passed 19 of 19 steps in a fresh clone of fb9ed1c, with an empty HOME
and build folder, in 1,414 s (23.6 minutes) at the pinned thread count; it now also runs the ECO's bench
and mutants, the ECO stage, its equivalence and the base checksums
([runs/2026-12-26-release-1.1.rst](runs/2026-12-26-release-1.1.rst)).

Open, weak or estimated:

- Memory timing rests on the SRAMs' typical-only Liberty with a 10% derate, so every figure into and out of
  the macros, and the power and IR figures that the macros dominate, are estimates.
- Surviving mutants: in the ECO's draw, top 9, 12 and 24 of the main draw and 96 and 100 of the control draw
  behave like the design at the top's ports, as the mutants record argues (24 is its 23, numbered one later
  since the draw holds the new module); 13 inverts the select of release bit 13, whose gate passes its other
  input while the bit is 0, so it changes no output. The top's main draw therefore sits at 26 of 30, the
  least count that the 85% bar passes. The quad's only survivor on its own bench is 0 of the main draw,
  argued in the mutants record ([runs/2026-12-25-mutants.rst](runs/2026-12-25-mutants.rst),
  [runs/2026-12-25-quad-bench.rst](runs/2026-12-25-quad-bench.rst)).
- The release 1.1 bench samples STATUS in exact core cycles of a BIST run by a fabric launch delay that was
  measured in simulation (a request presented on a falling fabric edge is launched 50 ns later) and that
  the documents do not give.
- The core clock tree is deep (top registers 6.66 to 7.15 ns after the pin at ss over 15 to 19 buffers)
  and stays frozen in this release; a tree drawn from the floorplan would save about 0.9 ns and 360
  buffers, as an estimate ([runs/2026-12-25-clock-tree-depth.rst](runs/2026-12-25-clock-tree-depth.rst)).
- The aborting case of DR-18 (RUN set again in time for a `hit_sof` in place of word 15) cannot be driven
  at the ports at the specified clocks, since the two CTRL writes land 15 to 17 cycles apart; the directed
  run checks the cases that can occur and keeps the aborting one for any shorter spacing.
- The assertion of the table read select's three-cycle path is bound into a copy of the RTL by a project
  check, since the sign-off bench may not reach inside the design.
- The BIST fault models sit in the memory cells, so both ports read each fault; no fault is planted in one
  port's read path alone.
- On the build of the second top run of release 1.0 the flow read about 0.9 ns more setup slack than
  sign-off. That build could not be rebuilt, and the cause was not found; every build since agrees within
  0.03 ns ([runs/2026-12-25-closure.rst](runs/2026-12-25-closure.rst)).
- The flow's timer gives no slew to nets held constant by case analysis or tie cells, and sign-off's does;
  the flow repairs the static test net with its case lifted and splits the collars' tie nets for that
  reason.
- The limits give the chip no share of the 3% IR budget; the measured drops leave about 1.7% unused.
- CI no longer runs the 1.0 top's mutants, whose sources and bench are frozen; the ECO's mutants stand for
  the top.

## Tools

The project needs the sign-off command `signoff` (its verdict is the project's sign-off; only SIGNOFF PASS is
signed off), the tools that [tools/README.rst](tools/README.rst) names, with their versions, for synthesis,
place and route, simulation and equivalence, and OpenROAD, Verilator, KLayout and Python 3 for the rest. The
PDK is read in place from `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, exception assertions and mutants at both levels, the flow at full size through routing, equivalence, early sign-off and the floorplan check |
| `make views DESIGN=zrf_quad` | the quad from RTL to GDS and its LEF and Liberty views |
| `make views DESIGN=zrf_top` | the top from RTL to GDS and its LEF and Liberty views |
| `make eco` | the release 1.1 ECO on the finished 1.0 top, with the synthesis of the changed sources and the views |
| `make base-check` | the rebuilt 1.0 base and the quad's views against the 1.0 checksums |
| `make release-trial` | a change of the release in metal on a scratch copy of the ECO, and an ID read on its netlist |
| `make signoff` | both levels and the ECO from a clean checkout, the quad's and the ECO's sign-off runs and the project's own checks on the ECO's top |
| `make handoff` | the hand-off views of the last `make signoff` (the 1.1 top and the quad), with chain maps, the BIST register map and SHA256SUMS, in build/handoff |

build/ may be a link to a folder elsewhere. A stage is rebuilt when the content of its inputs changes. The
flow runs at 6 threads (`THREADS` in the Makefile), at which every recorded layout was built.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the top-level and quad testbenches, the reference models, SRAM models with fault injection, scan benches, assertions of the timing exceptions |
| constraints/ | SDC by level and mode |
| flow/ | the Tcl flow library and the per-level setup, floorplan, clock and ECO scripts |
| eco/ | release 1.1: the patches of the sources and the bench, the ECO script, the script of a release change in metal, the 1.0 checksums and the make include |
| tools/ | the synthesis script, the make include and the hooks of the tools |
| scripts/ | the project's own checks, CI steps and hand-off writers |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures, recorded sign-off figures |
| tests/ | test inputs written by the project (cases/) |
