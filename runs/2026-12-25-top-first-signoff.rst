zrf_top first routed layout and first sign-off
==============================================

The first top layout (3,490 x 1,745 um, quads 699.66 um wide) placed and built its clock tree with positive
slack in every mode, but global routing stopped with congestion (GRT-0116). All overflow was vertical, at
the mouths of the channels between the quads: 627 nets crossed the quad row against 750 tracks. The largest
share that the design could give up was the table read mux of ``zrf_mask_seq``, which took all 128 capture
bits of the A row down to the spine. The mux is now split by macro row (commit 92cba73), so one word crosses.
At the same time the placed top reached only 54.2% utilization against the 58% target, because the quad row
fixed the die's width. The quad was therefore reshaped to 649.98 x 405.28 um at the same 64%, and the 2:1
outline shrank to 3,290 x 1,645 um.

With both changes the top routed with no overflow and no router violation. The routed repair left the finish
stage at +0.080 ns setup at ss and +0.076 ns hold at ff in func (flow report, commit 714414d).

==========================  ====================  ====================
figure                      first layout          reshaped
==========================  ====================  ====================
outline                     3,490 x 1,745 um      3,290 x 1,645 um
utilization at floorplan    51.7%                 57.3%
global route                GRT-0116, overflow    no overflow
router violations           not reached           0
finish setup / hold (func)  not reached           +0.080 / +0.076 ns
==========================  ====================  ====================

The first whole sign-off of the reshaped top (``signoff run signoff/zrf_top.toml -j 6 --out
build/signoff/zrf_top``, started 12:40) ended SIGNOFF FAIL. Its failing items:

- rtl: design.json declared ``fab_rst_n`` as synchronous, while the flops use it as an asynchronous reset.
  Corrected in design.json (commit 5f53c42).
- antenna: 10 nets into the quads' ring inputs, worst ratio 629.8 against 400 on met2 at
  ``u_quad2/ring_sl3[72]``.
- slack: setup -0.148 ns at ss in func and bist, from ``u_mask_seq.table_macro_q[1]`` to
  ``u_regs.bridge_rdata[28]``, one endpoint.
- clocks: port skew in shift of 2.89 ns against 1.2 ns, because the fabric tree reaches its port registers
  about 2.9 ns before the core tree's mean.
- electrical: 110 pins over the SDC's 0.5 ns slew limit at ss, and the offset table's ``dout1`` pins loaded
  with up to 62.2 fF against the macro's 27.56 fF.
- lvs and levels: the quad's GDS of this build had no passing run of its own yet (it passed at 13:35).
- record: no row for zrf_top yet.

Figures of that run: setup -0.148 ns, hold +0.070 ns, utilization 60.7% as sign-off counts it, power
181.3 mW, static IR drop 1.16% (limit 2.0%), 9,942 synthesized cells at the top, clock slew 124 ps at
typical, mutants 27 of 30 and 16 of 20. Every other check passed, DRC, routing, grid, IR, power,
gate-level simulation, equivalence, crossings and coverage among them.
