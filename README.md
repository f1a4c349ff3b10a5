# Androsace-ZRF

Androsace-ZRF is the stereo z-road finder of a drift-chamber Level-1 track trigger, in sky130
(sky130_fd_sc_hd and sky130_sram_macros) at 106 MHz. Every 16-cycle frame it takes the hits of four stereo
superlayers and up to eight 2D tracks, cuts a 16-segment window per superlayer at each track's predicted
stereo offset, matches it against 16 road masks, and returns z0, cot theta, the hit pattern and the tag of
every track. The chip is one top level, `zrf_top`, with nine SRAMs, memory BIST and scan, and four copies of
the hardened partition `zrf_quad`, one for each quadrant of phi, each with two track engines.

![zrf_top layout](runs/zrf_top.png)

![zrf_top core clock tree: climb in red, trunk in orange, branches in blue, leaves in green](runs/zrf_top_clock.png)

The design is specified in [doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and the review findings with the runs that cover them in
[doc/design_review.rst](doc/design_review.rst). Integration notes are in
[doc/integration.rst](doc/integration.rst). Runs and their records are in [runs/](runs/runs.rst).

## Targets and results

This is release 1.2: the function of release 1.1, laid out again at both levels with clock trees designed
from the floorplan, and with every transition in the quad held to the 0.5 ns slew limit as at the top.
Every figure below comes from the ninth release 1.2 run, one `make signoff SIGNOFF_ARGS=--record` from a
fresh clone of commit 27d0ff3 with the locked files beside it (record
[runs/2026-12-28-release-1.2-ninth-run.rst](runs/2026-12-28-release-1.2-ninth-run.rst)), unless the row
names another run. "quad run" and "top run" are its `signoff run signoff/zrf_quad.toml --record` and
`signoff run signoff/zrf_top.toml --record`; "flat timing" and "clock report" are its `scripts/flat_timing`
and `scripts/clock_report` on the netlists and parasitics of those runs. The trials of the quad's slew limit
are in [runs/2026-12-27-quad-slew.rst](runs/2026-12-27-quad-slew.rst); the first to seventh release 1.2
runs (commits f54cd78, 65cce83, a1290aa, 5e98183, 669adee, 57c92ad and ca6fee9) and the eighth (48cf7ba)
are recorded in
[runs/2026-12-26-release-1.2.rst](runs/2026-12-26-release-1.2.rst),
[runs/2026-12-26-release-1.2-second-run.rst](runs/2026-12-26-release-1.2-second-run.rst),
[runs/2026-12-26-release-1.2-third-run.rst](runs/2026-12-26-release-1.2-third-run.rst),
[runs/2026-12-26-release-1.2-fourth-run.rst](runs/2026-12-26-release-1.2-fourth-run.rst),
[runs/2026-12-27-release-1.2-fifth-run.rst](runs/2026-12-27-release-1.2-fifth-run.rst),
[runs/2026-12-27-release-1.2-sixth-run.rst](runs/2026-12-27-release-1.2-sixth-run.rst),
[runs/2026-12-27-release-1.2-seventh-run.rst](runs/2026-12-27-release-1.2-seventh-run.rst) and
[runs/2026-12-27-release-1.2-eighth-run.rst](runs/2026-12-27-release-1.2-eighth-run.rst). The antenna
fault found on the top of commit eaf0153 and its change are in [runs/2026-12-28-antennas.rst](runs/2026-12-28-antennas.rst).

| target | limit | measured | run |
|---|---|---|---|
| sign-off, quad | SIGNOFF PASS | **SIGNOFF OPEN**: 27 checks passed, the power goal open | quad run |
| sign-off, top | SIGNOFF PASS | **SIGNOFF OPEN**: 28 checks passed, open in the antenna check (a 'tool:' row: 21 nets that the GDS check passes) and in the levels check on the quad's verdict | top run |
| release bars | `signoff run --release` passes | not met: SIGNOFF FAIL at the quad (28 checks passed; goals fails on the open power goal) and at the top (29 passed; antenna fails on the 'tool:' row, levels on the quad's verdict) | `--release` runs on this run's build |
| quad clock latency | at most 2.2 ns (1.1: 2.458) | 1.942 ns | quad run (goal) |
| top clock latency | at most 5.5 ns (1.1: 7.33) | 4.629 ns; top registers 3.965 / 4.645 / 5.182 ns at ss | top run (goal), clock report |
| core tree stages, with delay cells | at most 900 (1.1: 1,078) | 880 | clock report, rule 2 |
| clock cells on data nets, fanout-one chains, clkbuf_16 placement, data cells in the trees | none | none at either level | clock report, rules 1, 3, 4, 6 |
| clock-pin slew at typical | 150 ps | quad 140 ps (clock report 143 ps), top 132 ps (133 ps) | quad run, top run; clock report, rule 5 |
| slew of the clock trees timed flat | 0.5 ns (the top's limit) | 0.424 ns at ss, no pin over | clock report |
| core clock, quad | 9.433 ns at ss 1.60 V 100 C, 5% OCV, 0.3 ns setup uncertainty | setup +0.264 ns | quad run |
| hold, quad | 0.05 ns uncertainty, every corner | +0.151 ns (ff) | quad run |
| core clock, top | as above | setup +0.729 ns | top run |
| hold, top | as above | +0.075 ns (ff) | top run |
| flat timing across both levels | no negative slack | setup +0.263 ns (func and bist at ss), hold +0.075 ns (ff) | flat timing |
| data slew | 0.5 ns at every corner, both levels | no pin over; worst at ss quad 0.459 ns, top 0.316 ns | quad run, top run |
| power, quad | no higher than 1.1 (9.505 mW, clock 2.514 mW) | **9.659 mW, missed**; clock 2.460 mW | quad run (goals) |
| power, top | no higher than 1.1 (219.55 mW, clock 16.14 mW) | 219.00 mW, clock 14.28 mW (171.2 mW of it in the SRAMs and quads, an estimate) | top run (goals) |
| tracks per frame | at least 8 | 8 | top run, bench workload |
| latency | at most 18 cycles | 17 | top run, bench workload |
| quad starting utilization | 64% | 64% at floorplan, 76.1% final | quad flow, floorplan checks |
| top starting utilization | 58% | 58.0% at floorplan, 60.8% final | top flow, floorplan checks |
| outline | under 7 mm2, 2:1 landscape | 3,290 x 1,645 um, 5.412 mm2; quad 263,424 um2 | top run, quad run (goals) |
| channels between quads | at most 40 um | 39.10 um | floorplan checks |
| static IR drop | quad 1.0%, top 2.0% | quad 0.019%, top 1.296% | quad run, top run |
| antennas | the kit's technology LEF rule | no violation on either level's GDS, quads and SRAMs included; sign-off's own check fails 21 nets into the quads (a 'tool:' row, below) | `make antenna-gds` (a step of the run), top run |
| scan chains | at most 700 flops, one domain | all 41 flush | floorplan checks, scan shift |
| coverage | 90% of lines and branches | quad 100% and 100%; top 99.3% and 98.9% | quad run, top run |
| mutants | 85% of 30, 70% of 20 | quad 29 of 30, 20 of 20; top 26 of 30, 18 of 20 | quad run, top run |
| cells | about 110,000 in all | quad 13,711 synthesized, top 9,992 with quads and SRAMs as boxes | quad run, top run |
| release change in metal | minor 3 on a scratch copy, base layers frozen, ID 0x5A520103 | frozen 7 of 7, ID read 0x5A520103, no net over the flow's antenna rule before or after the change | `make release-trial` on this run's layout |

## Status

Release 1.2, commit 27d0ff3, run recorded in the commits after it. Neither level reads SIGNOFF PASS in that
run: the quad is OPEN on its power goal alone, and the top on sign-off's antenna check, a 'tool:' row, and
on the quad's verdict, with flat timing closed in every mode at ss and ff and every project check passing:

- The top routes with the quad's abstract as the quad's flow writes it: each gate and diffusion area with
  the layer from which it joins the pin, and the metal inside the quad, all of which the router's antenna
  check and repair count. `make antenna-gds`, a step of `make signoff`, checks the kit's antenna rule on
  both levels' GDS through the quads and SRAMs: 0 violations on either level in this run. On the top of
  commit eaf0153 it failed on net9657 alone, at met3, 640.8 against 400
  ([runs/2026-12-28-antennas.rst](runs/2026-12-28-antennas.rst)).
- Every transition in the quad is now held to 0.5 ns, as the integration notes had said of the whole block:
  before, only the top's constraints set the limit, and timed against it the seventh run's quad (rebuilt
  at ad4a503) had 1,347 data nets (11,732 pins) over 0.5 ns at ss, worst 0.99 ns. The quad's constraints
  set the limit in both modes, its flow repairs to it (specification, section Slew limit and electrical
  repair), and its worst data pin in this run is 0.459 ns at ss.
- `zrf_quad` reads SIGNOFF OPEN: 27 checks pass, latency 1.942 ns (goal 2.2 ns) and clock power 2.460 mW
  (release 1.1: 2.514 mW) meet their goals, and power, 9.659 mW, misses release 1.1's 9.505 mW. Held to
  0.5 ns, the 128 `mask_data` bits, each from its input pin to 16 beat registers across the quad, need
  about half as much drive again, and their buffers' internal power rose from 0.232 to 0.431 mW. The
  trials of the repair ([runs/2026-12-27-quad-slew.rst](runs/2026-12-27-quad-slew.rst)) came to 9.659 mW at
  best; a trial in which each bit's port buffer, a buf_16, drove all 16 registers came to 9.796 mW. The
  goal stands open in `signoff/pending`.
- `zrf_top` reads SIGNOFF OPEN, open in the antenna check and in the levels check on the quad's verdict:
  setup +0.729 ns and hold +0.075 ns in every mode, no slew miss, clock pins at 132 ps, latency 4.629 ns,
  880 core tree stages, and power 219.00 mW (clock 14.28 mW) under release 1.1's 219.55 mW (16.14 mW),
  with 0.55 mW to spare. Sign-off's antenna check fails 21 nets into the quads, each on a layer below the
  one from which the pin's gate joins inside the quad, which the GDS check passes (open items, below).
- `signoff run --release`, run on both levels of this build after it, each with its own output folder,
  reads SIGNOFF FAIL at the quad (28 passed; goals fails on the open power goal; record 15 of 15) and at
  the top (29 passed; antenna fails on its 'tool:' row and levels on the quad's verdict; goals 6 of 6 and
  record 19 of 19), since the release bars allow no open item.
- Flat timing passes in every mode at ss and ff, and the clock report passes in every mode at ss, ff and
  typical: the worst tree pin timed flat is 0.424 ns at ss against the top's 0.5 ns.
- Each level's timing views are written one corner to a session, so that the fast view cannot take the
  slow corner's delays, and `make views` fails where a clock-to-output arc is not shorter at typical than
  at ss and at ff than at typical (`scripts/view_corners.py`, seen to fail on the slow view given as the
  fast one).
- The reset check, collar rule, floorplan checks, exception assertions, the GDS antenna check and scan
  shift through all 41 chains pass. The metal-only change of the release (minor 3, `make release-trial`)
  passes on this run's layout: bit 0 moved, no net over the flow's antenna rule before the change or after
  it, the frozen check with base layers passed and the ID read 0x5A520103.

What changed from release 1.1 (commit d3c75cc):

- The 1.1 register change is in `rtl/` with RELEASE 0x0102, so ID reads 0x5A520102; the sign-off benches
  are the 1.1 benches, locked. The ECO stage, its patches and its configuration have left the sources.
- `core_clk` and `scan_clk` moved to the south edge, into the gap between `u_mask_q1_b` and `u_mask_q2_b`,
  with the core clock mux beside them ([doc/integration.rst](doc/integration.rst), section Placement and
  pins). The other pins keep their edges.
- Both clock trees are drawn by the layout scripts (`flow/zrf_quad/clock.tcl`, `flow/zrf_top/clock.tcl`),
  and the specification derives them (section Clock tree). The quad's taps, and the leaves and delay cells
  of its registers without a gate, are drawn by location over the whole core. At the top, a branch whose straight way from
  the trunk crosses a macro goes round it through a gap of the A or B row. Clock buffers, inverters and delay cells serve the
  trees alone, and a project check (`make clock-report`) holds the trees to the rules of this release.
- The equivalence check compares registers one to one and takes copies of a clock gate for the gate.
- The top's routed repair sizes clock drivers up to clkbuf_8, or copies them, where their clock pins come
  over the bound, re-routes the data nets that a round left over the slew limit before it repairs, and
  repairs timing after slews; its data slew pass holds the tree's nets, its rounds end once no data net
  over the slew limit and no clock driver over its bound can change, and after them a load gate that the antenna repair put on a clock
  net becomes a diode. The quad's routed repair sizes or copies the clock drivers, gates included,
  whose pins come over their bound, and pads early branches back to the quad's mean arrival. The quad's
  global routing keeps its port nets within 1.5 times their half perimeter. The release change in metal routes without the router's antenna cure and
  stops on any antenna violation that it adds.
- The quad's constraints hold every transition to 0.5 ns, as the top's do. Its routed repair holds data nets
  to 0.46 ns by the flow's extraction, enlarging drivers before it buffers, and a power round after the
  clock rounds gives each data cell the smallest size that its routed load and setup slack allow; its
  taps drive at most nine loads; its synthesis keeps the kit's slew limit. At both levels the repairs at
  placement and global routing, like the routed ones, hold the nets of the clock trees out.
- The interface document gives the bridge's latency from an AHB address phase to the core access and back,
  measured by `tests/bridge_latency/run`, whose summary fails on any figure that the runs contradict (seen
  to fail on a log with shifted core events).

How releases 1.0 and 1.1 are rebuilt: each in a clean clone of its own commit, c568c8c for 1.0 and d3c75cc
for 1.1, by `make signoff` there, as their release checks were. For 1.1 that command builds the 1.0 top
from the 1.0 sources and runs the ECO on it, with the patches, the ECO script and the sign-off
configuration `zrf_top_eco` that the commit holds. Neither release is signed off from the current sources,
whose locked files hold the 1.1 benches ([doc/integration.rst](doc/integration.rst), section Earlier
releases). The change of the release in metal is `flow/zrf_top/release_change.tcl`, which `make
release-trial` runs on a scratch copy of the finished top.

CI (`.ci/run`, which calls `make ci`) passed 15 of 15 steps in a fresh clone of 01f2a05, with an empty
HOME and build folder, in 15.5 minutes (928 s) at the pinned thread count, alone on the machine, within
its aim of 30 minutes. Its flow lane (the top's flow 638 s, with four repair rounds) ran beside the benches and
mutants, passed the view corner check on the quad's views, and gave the ninth release 1.2 run's layouts
byte for byte (the finished DEF and netlist of both levels compared). CI builds no GDS and does not run
the GDS antenna check, which is a step of `make signoff`.

Open, weak or estimated:

- The quad's power goal is missed: 9.659 mW against release 1.1's 9.505 mW, since holding its `mask_data`
  nets to 0.5 ns takes more drive than release 1.1's layout, whose nets were not held to it, spent on them
  (above; `signoff/pending`, `zrf_quad:goals:power_mw`). Both levels read SIGNOFF OPEN for it, and
  `signoff run --release` cannot pass at the quad while it stands.
- The top's register skew is 1.158 ns in sign-off and the clock report's spread at ss 3.965 to 5.182 ns,
  against 0.481 ns in release 1.1; its port registers keep to 0.390 ns of their mean at ss in func mode
  (limit 0.5 ns), and to 0.568 ns in shift mode (limit 1.2 ns). No target bounds the skew, and it was not
  worked on in this release.
- The top's routed repair counts data slews against 0.42 ns, under the 0.5 ns limit: nets that detour
  across the channels between the quads came out slower in sign-off's timing than in the flow's, and a
  repair that buffered such detours round after round strung up to 14 buffers on one path in a trial.
  The repair re-routes those nets within a length bound before it repairs, and runs until no net is over
  or ten rounds have run, and a net that no round changes (a macro's pin or a port driving one load,
  with the same pins as after the round before) calls no more rounds. In this run it ended after four
  rounds with no data net over 0.42 ns by the flow's extraction (sign-off's worst data pin of the top is
  0.316 ns); in the eighth run it ran all ten. The rounds have no guard against a round that makes setup worse: on a quad
  whose input net had detoured (0.214 pF at the pin) the last five of ten rounds took setup from +0.196 to
  -9.896 ns (seventh run's record). The bound on the quad's port nets removed that cause; the margin and
  the round count rest on the trials of this release alone.
- The quad's clock pins reach 143 ps at typical in the clock report against 150 ps, and its clock power
  goal passes with 0.054 mW to spare.
- The three spine branches beside the offset table still cross its halo on their straight way, since no
  way with one vertical piece through a gap clears it; none of their nets is over the repair's bound in
  this run.
- The top's flow is most of CI's time (638 s of 928 s in CI at 01f2a05, and 707 s in this run, both with
  four repair rounds). Where the rounds' detailed-route violations sat was not examined, since the flow keeps no database of the rounds. The
  routed top has no violation (sign-off's routing check).
- Memory timing rests on the SRAMs' typical-only Liberty with a 10% derate, so every figure into and out of
  the macros, and the power and IR figures that the macros dominate, are estimates.
- Surviving mutants: top 9, 12, 13, 24 of the main draw and 96 and 100 of the control draw behave like the
  design at the top's ports ([runs/2026-12-25-mutants.rst](runs/2026-12-25-mutants.rst) and the release 1.1
  record); the quad's only survivor on its own bench is 0 of the main draw. The locked benches were not
  changed in this release, and the survivors stand with their arguments in `signoff/pending` under the
  project's own key `mutant-survivors`.
- The aborting case of DR-18 can be driven at the ports only with core_clk at 13 to 15 ns, within its rated
  range, and no bench of the project runs those periods: at 9.433 ns two chained CTRL writes act 15 to 17
  core cycles apart (`+test=run_again`), too far apart for it. The assertion of the table read select's
  three-cycle path is bound into a copy of the RTL; the BIST fault models sit in the memory cells, so no
  fault is planted in one port's read path alone.
- The flow's timer gives no slew to nets held constant by case analysis or tie cells, and sign-off's does;
  the flow repairs the static test net with its case lifted and splits the collars' tie nets for that
  reason.
- The limits give the chip no share of the 3% IR budget; the measured drops leave about 1.7% unused.
- Sign-off's antenna check cannot judge the nets into the quads: its OpenROAD counts each gate area of the
  quad's abstract as joined at every layer, whatever layer the abstract names, and leaves out the metal
  inside the quad that the abstract gives for each pin. It fails 21 nets of this layout, each on a layer
  below the one from which the pin's gate joins inside the quad, where the merged GDS and the router's own
  check on the same abstract find no gate joined; and on the top of commit eaf0153 it passed net9657 (into
  `u_quad2/ring_sl3[84]` and `u_quad3/ring_sl3[4]`) at a met3 side-area ratio of 262, which both read at
  640.8 against 400. The project's `make antenna-gds`, a step of `make signoff`, stands in and passes both
  levels; the item is open in `signoff/pending` (`zrf_top:antenna`, a 'tool:' row). Run again with the same
  sign-off version on the ninth run's layout, the check failed the same 21 nets
  ([runs/2026-12-28-antennas.rst](runs/2026-12-28-antennas.rst)).

## Tools

The project needs the sign-off command `signoff` (its verdict is the project's sign-off; only SIGNOFF PASS is
signed off), the tools that [tools/README.rst](tools/README.rst) names, with their versions, for synthesis,
place and route, simulation and equivalence, and OpenROAD, Verilator, KLayout and Python 3 for the rest. The
GDS antenna check runs on a Python 3 with KLayout's `klayout` module, which `PYTHON_EXE` names (default
`python3`). The PDK is read in place from `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, exception assertions and mutants at both levels, side by side with the flow at full size through routing with its checks and equivalence; then early sign-off and the floorplan check |
| `make views DESIGN=zrf_quad` | the quad from RTL to GDS and its LEF and Liberty views |
| `make views DESIGN=zrf_top` | the top from RTL to GDS and its LEF and Liberty views |
| `make release-trial` | a change of the release in metal (1.3 by default) on a scratch copy of the finished top, its frozen check and an ID read on its netlist |
| `make signoff` | both levels from a clean checkout, their sign-off runs and the project's own checks (reset, collar, flat timing, clock report, floorplan, exceptions, antennas on the GDS, scan shift) |
| `make antenna-gds` | the kit's antenna rule on both levels' GDS, through the quads and SRAMs, layer by layer in the order the layers are made; reports in build/antenna |
| `make clock-power DESIGN=zrf_quad` | the clock power of the last sign-off run of a level, split by tree level and by gated or full rate |
| `make handoff` | the hand-off views of the last `make signoff`, with chain maps, the BIST register map and SHA256SUMS, in build/handoff |

build/ may be a link to a folder elsewhere. A stage is rebuilt when the content of its inputs changes. The
flow runs at 6 threads (`THREADS` in the Makefile), at which every recorded layout was built.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the top-level and quad testbenches, the reference models, SRAM models with fault injection, scan benches, assertions of the timing exceptions |
| constraints/ | SDC by level and mode |
| flow/ | the Tcl flow library, the per-level setup, floorplan, clock and routed repair scripts, and the top's release change in metal |
| tools/ | the synthesis script, the make include and the hooks of the tools |
| scripts/ | the project's own checks, CI steps and hand-off writers |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures, recorded sign-off figures |
| tests/ | test inputs written by the project (cases/), and the bridge latency measurement (bridge_latency/) |
