zrf_top second sign-off
=======================

The second run (``signoff run signoff/zrf_top.toml -j 6 --out build/signoff/zrf_top``, started 13:50)
judged the build of about 13:40. Its flow files are those of commit 7db84f4, except ``clock.tcl``,
``eco.tcl`` and ``setup.tcl`` of ``flow/zrf_top``, which changed after it; its constraints already held the
three-cycle path of the table read select. The quad's own sign-off passed on the same quad GDS at 13:35, so
the top's levels and lvs checks passed. The antenna faults, the read pins' load and the setup end of the
first run no longer failed.

The verdict was SIGNOFF FAIL on three checks:

- clocks: clock-pin slew of 158.4 ps at typical on 37 of 5,066 pins against 150 ps (worst
  ``u_collar_mask_q2_b.bist_din0_q[5]/CLK``), and port skew in shift of 1.40 ns against 1.2 ns, with the
  fabric tree's port registers (``u_ahb.read_data_q``) ahead of the mean.
- electrical: 81 pins over the constraints' 0.5 ns data slew limit at ss (worst ``rebuffer10949/A``,
  1.435 ns), 32 at tt and 4 at ff.
- record: no row for zrf_top, since no run of the top was OPEN or PASS.

==========================  ==================  ==================
figure                      first run (12:40)   second run (13:50)
==========================  ==================  ==================
setup slack                 -0.148 ns           +0.092 ns
hold slack                  +0.070 ns           +0.067 ns
antenna                     10 nets             0
clock slew at typical       124 ps              158 ps
port skew in shift          2.89 ns             1.40 ns
pins over 0.5 ns slew (ss)  110                 81
power                       181.3 mW            217.1 mW
static IR drop              1.16%               1.29% (limit 2.0%)
checks failed               8                   3
==========================  ==================  ==================

Commit 7db84f4 then clustered the tree's sinks closer, put a clock buffer beside each SRAM's capture
register, added delay cells ahead of the fabric mux's test input for shift, and moved the slew repair after
the hold repair in the routed repair. Its build (14:36) gave +1.014 ns setup and +0.082 ns hold in the
flow's own timing of the finish stage, but had no whole sign-off run before this record was written, so
the three items stay in signoff/pending. The flow's timing read about 0.9 ns more setup slack than the
sign-off timer on the build of the second run; that gap is not explained yet.

Third run
---------

A third whole run (``signoff run signoff/zrf_top.toml --record -j 8 --out build/signoff/zrf_top``, started
14:38) judged the build of commit 7db84f4. Its verdict was SIGNOFF FAIL, with 28 checks passed. The
clock-pin slew now passed (126 ps at typical), so its pending row was removed, and the recorded figures went
into runs/signoff.csv, so the record row was removed too. What stays open:

- clocks: port skew in shift 1.44 ns against 1.2 ns (90 of 233 port registers, the fabric's AHB
  registers about 1.4 ns ahead of the mean); the delay cells ahead of the fabric mux's test input were not
  enough.
- electrical: 15 pins over the 0.5 ns data slew limit at ss and 3 at tt, on the test_mode net into the
  collars' chip select muxes (worst 0.95 ns at ss).

==========================  ==================  ==================
figure                      second run (13:50)  third run (14:38)
==========================  ==================  ==================
setup slack                 +0.092 ns           +1.016 ns
hold slack                  +0.067 ns           +0.073 ns
clock slew at typical       158 ps              126 ps
port skew in shift          1.40 ns             1.44 ns
pins over 0.5 ns slew (ss)  81                  15
power                       217.1 mW            218.7 mW
static IR drop              1.29%               1.29%
DRC, LVS                    pass                pass
==========================  ==================  ==================

Fourth run
----------

A fourth delay cell ahead of the fabric mux's test input (``flow/zrf_top/setup.tcl``) brought the shift
port skew to 0.78 ns. The recorded run (``signoff run signoff/zrf_top.toml --record -j 6 --out
build/signoff/zrf_top``) ended SIGNOFF OPEN with 29 checks passed: setup +0.832 ns at ss, hold +0.074 ns at
ff, clock-pin slew 123 ps, IR drop 1.29%, power 218.6 mW. Only electrical stays open, with 12 pins over the
0.5 ns data slew limit at ss (worst ``u_collar_offset.u_mux_csb0/S1``, 1.04 ns) on the test_mode net. The
project's checks on that build passed: equivalence, collar rule, floorplan, flat timing (shift hold at ff
+0.004 ns), clock report, reset check and scan shift through all chains.
