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
from the floorplan. Every figure below comes from the seventh release 1.2 run, one `make signoff
SIGNOFF_ARGS=--record` from a fresh clone of commit ca6fee9 with the locked files beside it (record
[runs/2026-12-27-release-1.2-seventh-run.rst](runs/2026-12-27-release-1.2-seventh-run.rst)), unless the
row names another run. "quad run" and "top run" are its `signoff run signoff/zrf_quad.toml --record` and
`signoff run signoff/zrf_top.toml --record`; "flat timing" and "clock report" are its `scripts/flat_timing`
and `scripts/clock_report` on the netlists and parasitics of those runs. The first to sixth release 1.2
runs (commits f54cd78, 65cce83, a1290aa, 5e98183, 669adee and 57c92ad) are recorded in
[runs/2026-12-26-release-1.2.rst](runs/2026-12-26-release-1.2.rst),
[runs/2026-12-26-release-1.2-second-run.rst](runs/2026-12-26-release-1.2-second-run.rst),
[runs/2026-12-26-release-1.2-third-run.rst](runs/2026-12-26-release-1.2-third-run.rst),
[runs/2026-12-26-release-1.2-fourth-run.rst](runs/2026-12-26-release-1.2-fourth-run.rst),
[runs/2026-12-27-release-1.2-fifth-run.rst](runs/2026-12-27-release-1.2-fifth-run.rst) and
[runs/2026-12-27-release-1.2-sixth-run.rst](runs/2026-12-27-release-1.2-sixth-run.rst).

| target | limit | measured | run |
|---|---|---|---|
| sign-off, quad | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | quad run |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | top run |
| release bars | `signoff run --release` passes | SIGNOFF PASS at the quad (29 checks passed) and at the top (31) | `--release` runs on this run's build |
| quad clock latency | at most 2.2 ns (1.1: 2.458) | 1.956 ns | quad run (goal) |
| top clock latency | at most 5.5 ns (1.1: 7.33) | 4.648 ns; top registers 3.994 / 4.674 / 5.117 ns at ss | top run (goal), clock report |
| core tree stages, with delay cells | at most 900 (1.1: 1,078) | 838 | clock report, rule 2 |
| clock cells on data nets, fanout-one chains, clkbuf_16 placement, data cells in the trees | none | none at either level | clock report, rules 1, 3, 4, 6 |
| clock-pin slew at typical | 150 ps | quad 142 ps (clock report 148 ps), top 128 ps (135 ps) | quad run, top run; clock report, rule 5 |
| slew of the clock trees timed flat | 0.5 ns (the top's limit) | 0.415 ns at ss, no pin over | clock report |
| core clock, quad | 9.433 ns at ss 1.60 V 100 C, 5% OCV, 0.3 ns setup uncertainty | setup +0.716 ns | quad run |
| hold, quad | 0.05 ns uncertainty, every corner | +0.141 ns (ff) | quad run |
| core clock, top | as above | setup +0.116 ns | top run |
| hold, top | as above | +0.067 ns (ff) | top run |
| flat timing across both levels | no negative slack | setup +0.115 ns (func and bist at ss), hold +0.067 ns (ff) | flat timing |
| data slew | 0.5 ns | no pin over | top run, quad run |
| power, quad | no higher than 1.1 (9.505 mW, clock 2.514 mW) | 9.415 mW, clock 2.444 mW | quad run (goals) |
| power, top | no higher than 1.1 (219.55 mW, clock 16.14 mW) | 218.22 mW, clock 14.57 mW (170.3 mW of it in the SRAMs and quads, an estimate) | top run (goals) |
| tracks per frame | at least 8 | 8 | top run, bench workload |
| latency | at most 18 cycles | 17 | top run, bench workload |
| quad starting utilization | 64% | 64% at floorplan, 71.8% final | quad flow, floorplan checks |
| top starting utilization | 58% | 58.0% at floorplan, 60.9% final | top flow, floorplan checks |
| outline | under 7 mm2, 2:1 landscape | 3,290 x 1,645 um, 5.412 mm2; quad 263,424 um2 | top run, quad run (goals) |
| channels between quads | at most 40 um | 39.10 um | floorplan checks |
| static IR drop | quad 1.0%, top 2.0% | quad 0.020%, top 1.294% | quad run, top run |
| scan chains | at most 700 flops, one domain | all 41 flush | floorplan checks, scan shift |
| coverage | 90% of lines and branches | quad 100% and 100%; top 99.3% and 98.9% | quad run, top run |
| mutants | 85% of 30, 70% of 20 | quad 29 of 30, 20 of 20; top 26 of 30, 18 of 20 | quad run, top run |
| cells | about 110,000 in all | quad 13,711 synthesized, top 9,956 with quads and SRAMs as boxes | quad run, top run |
| release change in metal | minor 3 on a scratch copy, base layers frozen, ID 0x5A520103 | frozen 7 of 7, ID read 0x5A520103 | `make release-trial` on this run's layout |

## Status

Release 1.2, commit ca6fee9, run recorded in the commits after it. Both levels read SIGNOFF PASS in that
run, with flat timing closed in every mode at ss and ff and every project check passing:

- `zrf_quad` reads SIGNOFF PASS with its three goals met: latency 1.956 ns (goal 2.2 ns), power 9.415 mW
  and clock power 2.444 mW (release 1.1: 9.505 and 2.514 mW). Its tree now draws its taps, and the leaves
  and delay cells of the 674 registers without a gate, by location over the whole core and not by register
  group, since the five groups interleave across the quad and their taps laid overlapping nets over the
  same area: 6 taps for 11, 8 delay cells for 13, and clock power 2.466 mW for 2.817 mW in the trial
  ([runs/2026-12-26-quad-clock-power.rst](runs/2026-12-26-quad-clock-power.rst), `make clock-power`).
  The quad's port nets are routed within 1.5 times their half perimeter, since in the first top built on
  the new quad one input net's detour (1,064 um of wire, 0.214 pF at the pin) drew the top's routed repair
  into stringing buffers in front of that pin round after round, setup falling to -9.9 ns.
- `zrf_top` reads SIGNOFF PASS: setup +0.116 ns and hold +0.067 ns in every mode, no slew miss, clock pins
  at 128 ps, latency 4.648 ns, 838 core tree stages, and power 218.22 mW (clock 14.57 mW) under release
  1.1's 219.55 mW (16.14 mW). Its tree scripts did not change from the sixth run; on the new quad's views
  its setup fell from +0.530 ns and its register skew rose from 0.955 to 1.069 ns.
- `signoff run --release`, run on both levels of this build after it, each with its own output folder,
  reads SIGNOFF PASS at the quad (29 passed, record 15 of 15) and at the top (31 passed, levels, goals 6 of
  6 and record 19 of 19 among them).
- Flat timing passes in every mode at ss and ff, and the clock report passes in every mode at ss, ff and
  typical: the worst tree pin timed flat is 0.415 ns at ss against the top's 0.5 ns.
- Each level's timing views are written one corner to a session, so that the fast view cannot take the
  slow corner's delays, and `make views` fails where a clock-to-output arc is not shorter at typical than
  at ss and at ff than at typical (`scripts/view_corners.py`, seen to fail on the slow view given as the
  fast one). In this run's views the fast arcs are at most 0.344 (quad) and 0.352 (top) of the slow
  ones; in a one-off trial on the sixth run's quad, a fast view written with the slow and fast corners
  loaded, naming the fast corner, came out the same (no script of it is kept).
- The reset check, collar rule, floorplan checks, exception assertions and scan shift through all 41
  chains pass. The metal-only change of the release (minor 3, `make release-trial`) passes on this run's
  layout: bit 0 moved, no antenna violation added (3 nets broke the flow's antenna rule before the change,
  none more after it), the frozen check with base layers passed and the ID read 0x5A520103.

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

CI (`.ci/run`, which calls `make ci`) passed 15 of 15 steps in a fresh clone of cb2868a, with an empty
HOME and build folder, in 12.4 minutes (744 s) at the pinned thread count, alone on the machine, within
its aim of 30 minutes (18.5 minutes at df79e70, before the top's flow shortened). Its flow lane (the top's
flow 477 s) ran beside the benches and mutants, passed the view corner check on the quad's views, and gave
the seventh release 1.2 run's layouts byte for byte (the finished DEF and netlist of both levels
compared). Run one step after another, CI took 28.5 minutes at 55eb595, and 39.5 minutes at ec74544
while the top's routed repair ran ten rounds.

Open, weak or estimated:

- The top's setup margin is +0.116 ns (+0.530 ns in the sixth run), on the register read path from
  `u_mask_seq.capture0[38]` to `u_regs.bridge_rdata[6]`, whose capture clock arrives 0.56 ns before the
  launch clock (4.265 against 4.824 ns at ss in sign-off's path). The top's register skew is 1.069 ns in sign-off and the clock report's spread at ss 3.994
  to 5.117 ns, against 0.481 ns in release 1.1; its port registers keep to 0.331 ns of their mean at ss
  in func mode (limit 0.5 ns), and to 0.559 ns in shift mode (limit 1.2 ns). No target bounds the skew,
  and neither figure was worked on after this run.
- The top's routed repair counts data slews against 0.42 ns, under the 0.5 ns limit: nets that detour
  across the channels between the quads came out slower in sign-off's timing than in the flow's, and a
  repair that buffered such detours round after round strung up to 14 buffers on one path in a trial.
  The repair re-routes those nets within a length bound before it repairs, and runs until no net is over
  or ten rounds have run, and a net that no round changes (a macro's pin or a port driving one load,
  with the same pins as after the round before) calls no more rounds. In this run the rounds ended after
  the fourth with no data net over 0.42 ns. The rounds have no guard against a round that makes setup
  worse: on a quad whose input net had detoured (0.214 pF at the pin) the last five of ten rounds took
  setup from +0.196 to -9.896 ns (seventh run's record). The bound on the quad's port nets removed that
  cause; the margin and the round count rest on the trials of this release alone.
- The quad's power goals pass with 0.090 mW (power) and 0.070 mW (clock) to spare, and its clock pins
  reach 148 ps at typical in the clock report against 150 ps.
- The three spine branches beside the offset table still cross its halo on their straight way, since no
  way with one vertical piece through a gap clears it; none of their nets is over the repair's bound in
  this run.
- The top's flow is most of CI's time (477 s of 744 s at cb2868a; 535 s in the seventh release run).
  In the sixth run the detailed routes of the top's four repair rounds took 135, 134, 304 and 103 s, and
  each round's incremental global route left overflow for the detailed router to clear (3,308, 1,384, 141
  and 18 in rounds 1 to 4; 2,739, 474, 122 and 21 in this run, read from the flow logs). The router's
  incremental global route named its tightest area in the sixth run's round 1 in the 39 um channel
  between quads 1 and 2 (1,904.4, 841.8 um) and in round 2 at quad 1's east edge beside it (1,849.2,
  910.8 um); the sixth run's finished top had 249 cells in that channel, 214 of them data buffers. Where
  the rounds' detailed-route violations sat was not examined, since the flow keeps no database of the
  rounds. The routed top has no violation (sign-off's routing check).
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
  three-cycle path is bound into a copy of the RTL; the BIST fault models sit in the
  memory cells, so no fault is planted in one port's read path alone.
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
| `make ci` | the test command: bench, exception assertions and mutants at both levels, side by side with the flow at full size through routing with its checks and equivalence; then early sign-off and the floorplan check |
| `make views DESIGN=zrf_quad` | the quad from RTL to GDS and its LEF and Liberty views |
| `make views DESIGN=zrf_top` | the top from RTL to GDS and its LEF and Liberty views |
| `make release-trial` | a change of the release in metal (1.3 by default) on a scratch copy of the finished top, its frozen check and an ID read on its netlist |
| `make signoff` | both levels from a clean checkout, their sign-off runs and the project's own checks (reset, collar, flat timing, clock report, floorplan, exceptions, scan shift) |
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
