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

## Status

RTL frozen at the commit that adds runs/2026-12-25-rtl-freeze.rst.

Not signed off. `zrf_quad` passes its own sign-off (SIGNOFF PASS). `zrf_top` is placed, routed with no
router violation, streamed to GDS and clean in DRC and LVS; its last whole sign-off run ended SIGNOFF OPEN
(29 passed), with 12 pins over the data slew limit open in `signoff/pending`. Figures name the commit and run that made them: "quad run" is `signoff run
signoff/zrf_quad.toml` of 13:35 on the quad of commit 714414d, and "top run" is the last `signoff run
signoff/zrf_top.toml --record -j 6 --out build/signoff/zrf_top`, on the top built from the commit that
records it (fourth delay cell ahead of the fabric mux's test input).

| target | limit | measured | commit, run |
|---|---|---|---|
| core clock, quad | 9.433 ns at ss 1.60 V 100 C, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.727 ns | quad run |
| hold, quad | 0.05 ns uncertainty, ss and ff | +0.109 ns (ff) | quad run |
| core clock, top | as above | setup slack +0.832 ns | top run |
| hold, top | as above | +0.074 ns | top run |
| tracks per frame | at least 8 | 8.00 | top run, bench workload |
| latency | at most 18 cycles | 17 | top run, bench workload |
| quad starting utilization | 64% | 64% at floorplan (649.98 x 405.28 um), 71.6% as sign-off counts the final layout | 714414d, quad flow and run |
| top starting utilization | 58% | 58.0% at floorplan, 60.7% final | top flow (utilization.tcl) and top run |
| outline | under 7 mm2, 2:1 landscape | 3,290 x 1,645 um, 5.41 mm2 | top run |
| channels between quads | at most 40 um | 39.10 um | 7db84f4, floorplan check |
| static IR drop, quad share | 1.0% | 0.018% | quad run |
| static IR drop, top share | 2.0% | 1.29% | top run |
| scan chains | at most 700 flops, one domain, none across a level | quad 8 of 479 or 480; top 8 core chains of 614 or 615 and a fabric chain of 143 | 7db84f4, floorplan check |
| clock-pin slew at typical | 150 ps | quad 121 ps; top 123 ps | quad run, top run |
| port skew in shift | 1.2 ns | top 0.78 ns | top run |
| data slew | 0.5 ns (the constraints' limit) | top 12 pins over at ss (1.04 ns), 12 at tt (open) | top run |
| flat timing across both levels | no negative slack | setup +0.806 ns (ss), hold +0.077 ns (ff), flow parasitics | 7db84f4, scripts/flat_timing |
| coverage | 90% of lines and branches | quad 100% and 100%; top 99.3% and 98.9% | 7db84f4, sign-off coverage |
| mutants | 85% of 30, 70% of 20 | quad 29 of 30, 18 of 20; top 27 of 30, 16 of 20 | 5f53c42, sign-off mutants |
| cells | about 110,000 in all | quad 13,582 synthesized, top 9,940 with quads and SRAMs as boxes (64,268 in all) | sign-off size figures |

ENGINES stays at 2, the top of its accepted range, since 1 would give about 41,600 cells in all (7,909 a
quad) and 2 gives the nearest count to 110,000.

Open items:

- Top sign-off: 12 pins over the data slew limit on the test_mode net into the collars' chip select muxes.
  test_mode is held by case analysis in every mode, so the flow's repair leaves the net alone; freeing it
  in the flow took setup to -0.98 ns in a trial, so it was not adopted.
- Flat timing across both levels holds shift hold at ff by only +0.004 ns.
- The flow's own timing and the sign-off timer read the same setup slack on the last top build (+1.014 and
  +1.016 ns), but on the build before they differed by about 0.9 ns; that difference is not explained.
- Flat timing across both levels uses the flow's parasitics.
- The second review's DR-18 (RUN set again while a frame finishes) has its rule in the specification but no
  directed run yet.
- CI was tried in a fresh clone twice: on commit 5f53c42 it passed 12 of 14 steps (the top's flow check and
  the quad's pin sides failed, and both were fixed since); on commit b320e6e, with a warm build at 4 threads,
  bench, coverage, mutants and the quad's flow passed, and the top's routed repair was still iterating on 5
  to 11 router violations after 20 minutes when the session ended. The thread count is now pinned to 6, at
  which the recorded layouts were built. No CI run of the final commit was seen to finish.
- Memory timing rests on the SRAMs' typical-only Liberty with a 10% derate, so figures into and out of the
  macros are estimates.
- The multicycle path of the table read select and the shift-mode hold exceptions rest on written proofs
  beside them in the constraints, not on a formal proof or a bench assertion.

## Tools

The project needs the sign-off command `signoff` (its verdict is the project's sign-off; only SIGNOFF PASS is
signed off), the tools that [tools/README.rst](tools/README.rst) names for synthesis, place and route,
simulation and equivalence, and OpenROAD, Verilator, KLayout and Python 3 for the rest. The PDK is read in
place from `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants at both levels, the flow at full size through routing, equivalence, early sign-off and the floorplan check |
| `make views DESIGN=zrf_quad` | the quad from RTL to GDS and its LEF and Liberty views |
| `make finish DESIGN=zrf_top` | the top from RTL to GDS |
| `make signoff` | both levels from a clean checkout, their sign-off runs and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, chain maps and the BIST register map in build/handoff |

build/ may be a link to a folder elsewhere. A stage is rebuilt when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the top-level testbench, the reference model, SRAM models with fault injection, scan benches |
| constraints/ | SDC by level and mode |
| flow/ | the Tcl flow library and the per-level setup, floorplan, clock and ECO scripts |
| tools/ | the synthesis script, the make include and the hooks of the tools |
| scripts/ | the project's own checks and CI steps |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures, recorded sign-off figures |
| tests/ | test inputs written by the project (cases/) and taken from elsewhere (fixtures/) |
