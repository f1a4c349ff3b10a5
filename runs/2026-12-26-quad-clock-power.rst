Quad clock power: where it goes, and four more trees
=====================================================

The quad's power goals are open in the third release 1.2 run (9.799 mW, clock 2.817 mW, against release
1.1's 9.505 and 2.514 mW). This record splits the adopted tree's clock power by level and rate, and
lays out four trees that the split suggested, none of them adopted, and a fifth, taps by location, which
commit 168aa53 adopts and which meets both goals.

Runs
----

Each run is the quad's flow at 6 threads from the committed files of commit 47978f2 (whose flow files are
those of a1290aa), with the trial's patch applied where a row names one, followed by a partial sign-off
run (slack, clocks, electrical, parasitics, power, goals, equivalence). The rebuild without a patch gave
the third run's figures to the last digit: power 9.799 mW, clock 2.817 mW, latency 1.942 ns, port skew
0.163 ns, setup +0.696 ns, hold +0.147 ns. Equivalence, slack, clocks, electrical, parasitics and power
passed in every run below; only the goals failed.

The split comes from ``scripts/clock_power.py``, which sums the sign-off power run's
``power/instances.tsv`` over the clock cells of the routed DEF, by class of name and by whether a cell's
clock input comes through a gate. Its total equals sign-off's clock_power_mw in each quad run here. On an
instances table cut to 100 rows it stopped with exit status 1 (312 clock cells without a power row).

Where the adopted tree's clock power goes
-----------------------------------------

::

   python3 scripts/clock_power.py --def build/zrf_quad/08_finish.def \
     --instances build/signoff/zrf_quad/power/instances.tsv --report build/signoff/zrf_quad/report.json

========  =========  ===============  =====  ========  =========  ========
class     rate       cell             cells  internal  switching  total mW
========  =========  ===============  =====  ========  =========  ========
leaf      full rate  clkbuf_8            46     0.434      0.771     1.205
tap       full rate  clkbuf_16           11     0.208      0.299     0.508
leaf      gated      clkbuf_8           177     0.105      0.207     0.313
root      full rate  clkbuf_16            2     0.039      0.115     0.155
delay     full rate  clkbuf_2            15     0.042      0.097     0.139
delay     full rate  clkbuf_4             6     0.030      0.100     0.130
gate      full rate  sdlclkp_4           21     0.074      0.029     0.103
delay     full rate  clkbuf_8             2     0.020      0.063     0.082
gate      full rate  sdlclkp_2           16     0.053      0.013     0.067
leaf      full rate  clkbuf_4             5     0.024      0.036     0.060
delay     full rate  clkbuf_1             8     0.013      0.008     0.021
delay     full rate  clkdlybuf4s15_1      3     0.015      0.006     0.021
delay     full rate  clkdlybuf4s25_1      2     0.011      0.002     0.013
leaf      gated      clkbuf_4             1     0.000      0.000     0.001
all                                     315                          2.817
========  =========  ===============  =====  ========  =========  ========

The 3,155 registers behind gates cost 0.313 mW in their 178 leaves, since the workload opens their gates
seldom. The other 2.503 mW switch on every clock: the leaves of the 674 registers without a gate
(1.265 mW), the taps and roots that reach them and the gates' clock pins (0.663 mW), the delay cells that
stand for a gate in front of those leaves and the pads that hold them to the mean (0.406 mW), and the
gates (0.170 mW). A cell's switching is that of the net it drives, so the registers' clock pins count in
their leaves.

The 674 registers without a gate lie across the whole quad (x from 5 to 636 um of its 650 um), in both
engines' pipelines and the ring's next-track slots. 218 of them are on ports' paths (of 2,730 such
registers, which equals sign-off's count of port registers), and the port budgets hold these to the mean
arrival; 456 are not. 162 of the 674 are enable registers: next_offsets, next_phi, next_tag and
next_valid, loaded by trk_load, which is high 6.2% of the time in the sign-off run's activity, and each
engine's current_start, current_tag and current_valid, loaded when the engine takes a track.

Trials
------

==========================  =======  ======  ======  =========  ======  ======  ======  ===========
trial                       latency  power   clock   port skew  skew    setup   hold    clock pins
==========================  =======  ======  ======  =========  ======  ======  ======  ===========
adopted tree                1.942    9.799   2.817   0.163      0.298   +0.696  +0.147  138.1 ps
ports                       1.933    9.931   2.947   0.259      0.995   +0.842  +0.126  148.1 ps
ports, clkbuf_8 taps        2.752    9.848   2.859   0.280      1.089   +0.527  +0.151  140.7 ps
branches                    1.924    9.990   3.005   0.186      0.423   +0.786  +0.152  149.9 ps
spacing                     1.943    9.833   2.808   0.210      0.339   +0.856  +0.151  136.8 ps
==========================  =======  ======  ======  =========  ======  ======  ======  ===========

Latency, skews, setup and hold in ns, power in mW; clock pins is the worst clock pin slew at typical. The
patches stand in runs/ beside this record: ports is ``2026-12-26-quad-clock-power-ports.patch``,
branches ``…-branches.patch`` (ports with a branch level) and spacing ``…-spacing.patch`` (on the adopted
tree). The clkbuf_8 row is the ports patch with ``flow(clock_tap_buffer)`` set to
sky130_fd_sc_hd__clkbuf_8, which the roots use too.

- Ports: registers off the ports' paths unbalanced. The tree script finds the registers on a port's
  path by query (2,730, as sign-off counts them); the 456 others take leaves of their own on the taps
  with no delay cell, and neither the balance nor the routed repair's pads count them. The delay cells
  fell from 0.406 to 0.247 mW, but the taps rose from 0.508 to 0.643 mW (13 taps for 11) under the 33
  new loads, the full-rate leaves from 1.265 to 1.398 mW (54 for 51, since registers on and off the
  ports' paths no longer share a leaf), and the roots by 0.023 mW. One tap was left driving a gate at
  0.276 ns at ss, over the repair's 0.25 ns bound.
- Ports, clkbuf_8 taps: the slower edges of the taps and roots took the latency to 2.752 ns, over the
  2.2 ns target, for 0.088 mW less clock power than the ports row.
- Branches: a clkbuf_4 branch level over the unbalanced leaves (8 branches) gave back the taps' loads
  but added its own cells and nets: 3.005 mW.
- Spacing: a free track beside each wire of the 78 full-rate nets (a non-default rule on met3 and met4)
  took 0.009 mW off. In the typical parasitics the share of those nets' capacitance that couples to
  neighbours fell, and their capacitance to ground rose by nearly as much, since the field then ends on
  the layers above and below. One tap was left at 0.261 ns at ss into a gate.

Taps by location (adopted at commit 168aa53)
--------------------------------------------

The trials above kept the tree script's split by register group: each of the five groups (ring slots,
two engines, two mask stores) took taps, and the registers without a gate took leaves and delay cells,
within the group alone. The groups interleave across the quad: in the third run's layout engine 0's taps
stood at x 215 and 534 um and engine 1's at 175, 202 and 516 um, so the groups' taps laid overlapping nets
over the same area (3,794 um of routed tap wire on 11 taps, 1,397 um on the two roots, 2,846 um on the
delay cells' nets, all switching on every clock, counted from the routed DEF's clock nets), and the free
registers' leaves broke at every group edge. Commit 168aa53 draws the free registers' leaves, their delay
cells and the taps by location over the whole core. The quad was rebuilt at 6 threads and run through
sign-off in full; the DEF equalled that of the trial clone to the byte.

==================  =======  ======  ======  =========  ======  ======  ======  ===========
tree                latency  power   clock   port skew  skew    setup   hold    clock pins
==================  =======  ======  ======  =========  ======  ======  ======  ===========
by register group   1.942    9.799   2.817   0.163      0.298   +0.696  +0.147  138.1 ps
by location         1.977    9.464   2.466   0.150      0.414   +0.730  +0.146  141.8 ps
==================  =======  ======  ======  =========  ======  ======  ======  ===========

``scripts/clock_power.py`` on that run:

========  =========  ===============  =====  ========  =========  ========
class     rate       cell             cells  internal  switching  total mW
========  =========  ===============  =====  ========  =========  ========
leaf      full rate  clkbuf_8            43     0.408      0.742     1.151
tap       full rate  clkbuf_16            6     0.116      0.234     0.350
leaf      gated      clkbuf_8           177     0.105      0.206     0.311
delay     full rate  clkbuf_4             6     0.031      0.123     0.153
root      full rate  clkbuf_16            2     0.039      0.092     0.131
gate      full rate  sdlclkp_4           21     0.074      0.028     0.102
delay     full rate  clkbuf_2            20     0.055      0.034     0.089
delay     full rate  clkbuf_8             2     0.020      0.063     0.083
gate      full rate  sdlclkp_2           17     0.057      0.015     0.071
delay     full rate  clkdlybuf4s15_1      2     0.010      0.003     0.013
delay     full rate  clkbuf_1             4     0.007      0.005     0.011
leaf      gated      clkbuf_4             1     0.000      0.000     0.001
all                                     301                          2.466
========  =========  ===============  =====  ========  =========  ========

The taps fell from 0.508 to 0.350 mW (6 for 11), the full-rate leaves from 1.265 to 1.151 mW (43 for
51), the delay cells and pads from 0.406 to 0.349 mW and the roots from 0.155 to 0.131 mW; the gated
part stayed at 0.312 mW. The routed repair resized 28 clock drivers for slew in its first round and put
22 pads in front of drivers whose registers it had brought early (13 before), counted in the delay rows
above. Both power goals pass, with 0.041 mW (power) and 0.048 mW (clock) to spare; the latency rose by
0.035 ns and the skew over the registers by 0.116 ns, within the other bars.

What limited the trials before
------------------------------

The full-rate part is set by the 674 registers without a gate and by how far apart they lie: a leaf takes
at most 22 registers within a bounded span (flow(clock_leaf_sinks) and flow(clock_leaf_load), set for the
150 ps clock pin slew at typical), so spread as they are they fill 51 full-rate leaves, with the taps and
delay cells above them. The four trials here, and the nine trees and eight routed repairs of the
earlier release 1.2 records, found no tree that passes the other bars under 2.514 mW. The next lever is
not in the tree: gating the 162 enable registers, which load only when a track comes (the ring's slots on
trk_load, high 6.2% of the time), would stop their share of the full-rate leaves and delay cells, up to
about 0.4 mW by that share (an estimate, not run). The requirements put clock gates behind wrappers in
the RTL, and release 1.2 allows no RTL change but the release number, so this stays for a later release.
The goals stayed on the pending list with that tree's figures, until the taps by location above.

Commands
--------

::

   git clone /work/main trial && cd trial && git checkout 47978f2 && git apply runs/PATCH
   make zrf_quad THREADS=6
   signoff run signoff/zrf_quad.toml --out build/signoff/zrf_quad -j 6 \
     --only slack,clocks,electrical,parasitics,goals,power,equiv
   python3 scripts/clock_power.py --def build/zrf_quad/08_finish.def \
     --instances build/signoff/zrf_quad/power/instances.tsv --report build/signoff/zrf_quad/report.json
