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

Every figure below comes from the release run, one `make signoff` from a fresh clone of commit 85d5442
(record [runs/2026-12-25-release.rst](runs/2026-12-25-release.rst)), unless the row names another run.
"quad run" and "top run" are its `signoff run signoff/zrf_quad.toml --record` and `signoff run
signoff/zrf_top.toml --record`, and "flat timing" is its `scripts/flat_timing` on the netlists and
parasitics that those two runs wrote.

| target | limit | measured | commit, run |
|---|---|---|---|
| sign-off, quad | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | 85d5442, quad run |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | 85d5442, top run |
| release bars | `signoff run --release` passes | PASS at both levels (29 and 31 checks passed) | 157b5c0, release runs |
| core clock, quad | 9.433 ns at ss 1.60 V 100 C, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.727 ns | quad run |
| hold, quad | 0.05 ns uncertainty, every corner | +0.109 ns (ff) | quad run |
| core clock, top | as above | setup slack +1.084 ns | top run |
| hold, top | as above | +0.096 ns (bist and shift at ff) | top run |
| flat timing across both levels | no negative slack, func, bist and shift at ss and ff | setup +0.976 ns (ss), hold +0.096 ns (ff), on the sign-off parasitics | flat timing |
| tracks per frame | at least 8 | 8 | top run, bench workload |
| latency | at most 18 cycles | 17 | top run, bench workload |
| quad starting utilization | 64% | 64% at floorplan (649.98 x 405.28 um), 71.6% final | quad flow, quad run |
| top starting utilization | 58% | 58.0% at floorplan, 60.7% final | top flow (utilization.tcl), top run |
| outline | under 7 mm2, 2:1 landscape; frozen outline as the goal | 3,290 x 1,645 um, 5.412 mm2; quad 263,424 um2 | top run, quad run (goals) |
| channels between quads | at most 40 um | 39.10 um | floorplan check of the release run |
| static IR drop, quad share | 1.0% | 0.018% | quad run |
| static IR drop, top share | 2.0% | 1.29% | top run |
| scan chains | at most 700 flops, one domain, none across a level | quad 8 of 479 or 480; top 8 core chains of 614 or 615 and a fabric chain of 143; all 41 flush | floorplan check and scan shift of the release run |
| clock-pin slew at typical | 150 ps | quad 121 ps; top 123 ps | quad run, top run |
| port skew in shift | 1.2 ns | top 0.84 ns | top run |
| data slew | 0.5 ns (the constraints' limit) | top 0.391 ns worst at ss | top run |
| coverage | 90% of lines and branches | quad 100% and 100%; top 99.3% and 98.9% | quad run, top run |
| mutants | 85% of 30, 70% of 20 | quad 29 of 30, 18 of 20; top 27 of 30, 18 of 20 | quad run, top run |
| cells | about 110,000 in all | quad 13,582 synthesized, top 9,940 with quads and SRAMs as boxes (64,221 in all) | quad run, top run |
| power | none set | top 218.7 mW (170 mW of it in the SRAMs, an estimate) | top run |

ENGINES stays at 2, the top of its accepted range, since 1 would give about 41,600 cells in all (7,909 a
quad) and 2 gives the nearest count to 110,000.

## Status

Release 1.0, from commit 85d5442 (figures recorded in 157b5c0). Both levels are signed off: one
`make signoff` from a fresh clone gave SIGNOFF PASS at `zrf_quad` and `zrf_top`, and flat timing, scan
shift through all 41 chains, the four-state reset check, the collar rule on the routed netlist, the clock
report, the floorplan checks and the exception assertions all passed in that run
([runs/2026-12-25-release.rst](runs/2026-12-25-release.rst)). The release bars (`signoff run signoff/NAME.toml --release`) then passed at both levels on the recorded figures. `signoff/pending` is
empty. The RTL is frozen at b320e6e ([runs/2026-12-25-rtl-freeze.rst](runs/2026-12-25-rtl-freeze.rst))
and has not changed since.

CI (`.ci/run`, which calls `make ci`) passed 15 of 15 steps in a fresh clone of f1e0dda, with an empty
HOME and build folder, in 1,317 s (22.0 minutes) at the pinned thread count
([runs/2026-12-25-closure.rst](runs/2026-12-25-closure.rst)).

Open, weak or estimated:

- Memory timing rests on the SRAMs' typical-only Liberty with a 10% derate, so every figure into and out of
  the macros, and the power and IR figures that the macros dominate, are estimates.
- Surviving mutants: top 9, 12 and 23 of the main draw and 96 and 100 of the control draw, quad 0 of the
  main draw, behave like the design at the top's ports, as the mutants record argues from the RTL; quad 97
  and 107 could be seen only from the quad's own ports, and the quad has no bench of its own
  ([runs/2026-12-25-mutants.rst](runs/2026-12-25-mutants.rst)).
- The aborting case of DR-18 (RUN set again in time for a `hit_sof` in place of word 15) cannot be driven
  at the ports at the specified clocks, since the two CTRL writes land 15 to 17 cycles apart; the directed
  run checks the cases that can occur and keeps the aborting one for any shorter spacing.
- The assertion of the table read select's three-cycle path is bound into a copy of the RTL by a project
  check, since the sign-off bench may not reach inside the design.
- The BIST fault models sit in the memory cells, so both ports read each fault; no fault is planted in one
  port's read path alone.
- On the build of the second top run the flow read about 0.9 ns more setup slack than sign-off. That build
  could not be rebuilt, and the cause was not found; every build since agrees within 0.03 ns
  ([runs/2026-12-25-closure.rst](runs/2026-12-25-closure.rst)).
- The flow's timer gives no slew to nets held constant by case analysis or tie cells, and sign-off's does;
  the flow repairs the static test net with its case lifted and splits the collars' tie nets for that
  reason.
- The limits give the chip no share of the 3% IR budget; the measured drops leave about 1.7% unused.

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
| `make signoff` | both levels from a clean checkout, their sign-off runs and the project's own checks |
| `make handoff` | the hand-off views of the last `make signoff`, with chain maps, the BIST register map and SHA256SUMS, in build/handoff |

build/ may be a link to a folder elsewhere. A stage is rebuilt when the content of its inputs changes. The
flow runs at 6 threads (`THREADS` in the Makefile), at which every recorded layout was built.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the top-level testbench, the reference model, SRAM models with fault injection, scan benches, assertions of the timing exceptions |
| constraints/ | SDC by level and mode |
| flow/ | the Tcl flow library and the per-level setup, floorplan, clock and ECO scripts |
| tools/ | the synthesis script, the make include and the hooks of the tools |
| scripts/ | the project's own checks, CI steps and hand-off writers |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures, recorded sign-off figures |
| tests/ | test inputs written by the project (cases/) |
