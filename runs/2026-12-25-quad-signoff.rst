zrf_quad first sign-off
=======================

The quad was built from commit 6002ff6 with ``make views DESIGN=zrf_quad THREADS=4`` and signed off with
``signoff run signoff/zrf_quad.toml --record -j 4 --out build/signoff/zrf_quad``. The verdict was
SIGNOFF PASS, with 27 checks passed and frozen, macros, rebuilt, levels, goals, faults and record not
applicable. The run took 925 s, most of it in gate-level simulation and mutants.

The first full run of the same layout, a few minutes earlier, failed electrical on two ports
(``mask_data[1]``, ``mask_data[88]``) whose buffers the setup repair had removed. Setup repair now keeps
the port buffers (``-skip_buffer_removal`` in the place stage), and the failure did not return.

Figures of the passing run (from ``report.json``):

==============================  ===============
figure                          value
==============================  ===============
synthesized cells               13,582
registers                       3,834
die                             699.66 x 378.08 um
core utilization, floorplan     63.7%
core utilization, final         69.7% (71.4% with taps, as sign-off counts)
setup slack, ss 1.60 V 100 C    +0.720 ns
hold slack, ff 1.95 V -40 C     +0.113 ns
clock latency, slow             2.67 ns
clock skew                      0.214 ns
router violations               0
power (workload)                9.04 mW
static IR drop                  0.014% (limit 1.0%)
mutants caught                  29 of 30, 18 of 20 in control logic
line and branch coverage        100%, 100%
==============================  ===============

The IR figure is fed at the quad's own met4 pins with ideal supplies, so it leaves out the top's share.
Three mutants survived: ``zrf_engine.sv`` line 120 (the upper clamp of the padded window start
stuck at 0) and ``zrf_quad.sv`` line 60 (``trk_load`` inverted, and stuck at 1). The bar was met, and
the survivors are listed for better tests.

Stage by stage, from the flow's own reports (slow setup WNS, fast hold WNS, TNS 0 throughout):

=========  ===========  =========  ===========
stage      setup (ns)   hold (ns)  utilization
=========  ===========  =========  ===========
floorplan  +0.603       +0.147     63.7%
place      +1.017       +0.168     67.8%
cts        +0.819       +0.106     69.6%
grt        +0.280       +0.117     69.6%
eco        +0.601       +0.102     69.7%
finish     +0.600       +0.102     69.7%
=========  ===========  =========  ===========

Global routing left no overflow after its incremental passes (an intermediate overflow of 25 was cleared),
and detailed routing ended with no violation.
