Top tree: branch ways round the macros
======================================

The fourth release 1.2 run (commit 5e98183) left one clock net of the top over the routed repair's own
bound: ``clock_delay_8`` (clkbuf_8) to ``clock_branch_south_7``, 0.432 ns at ss against 0.42 ns. This
record gives the cause, the change adopted at commit 669adee, and the three other trees tried on the way.

Cause
-----

The tree script stood a branch's clkbuf_8 repeaters evenly on the straight line from the trunk buffer
that feeds it to the branch buffer. For ``clock_branch_south_7`` that line ran from
``clock_trunk_spine_west_1`` (x 1,557.6, y 633.8 um) down through ``u_mask_q1_b`` to the south edge strip
(x 1,540.5, y 13.6 um). The repeater came to stand on the macro, the legalizer put it at the macro's top
edge (x 1,543.3, y 489.6 um), 476 um from its branch buffer, and the router took its one-pin net east
round the macro through the gap of the clock pins and back west along the strip (about 960 um of wire).
A probe of that run's placed tree found twelve branches whose straight way crosses a macro with its 5 um
halo: south 0, 4, 7 and 14 and top 4, 7, 10, 12 and 14 (the edge strips behind the B and A rows) and
spine 0, 2 and 3 (beside ``u_offset_table``). Of the routed clock nets, only ``clock_delay_8_out`` had a
wire longer than one and a half times its half perimeter plus 50 um.

Trees
-----

Each row is commit d2c7d1f with the tree script or repair changed as named, the quad and the top's
placement of the fourth run, the top's flow from the tree on at 6 threads, and a partial sign-off run
(slack, clocks, electrical, parasitics, power, goals) with the quad's own sign-off of the fourth run.
The quad's layout is the fourth run's in every row (compared byte for byte where the flow ran it again).

=====================  =======  ======  ======  ======  ======  ======  ===========  ===========  ==================
tree                   latency  power   clock   setup   hold    skew    port skew    clock pins   result
=====================  =======  ======  ======  ======  ======  ======  ===========  ===========  ==================
fourth run             4.594    218.99  14.274  +0.295  +0.083  1.127   0.517/0.189  135.5 ps     one driver over
                                                                                                  the 0.42 ns bound
same feed              4.745    219.16  14.476  +0.101  +0.083  1.225   0.598/0.520  132.1 ps     port skew 0.520 ns
                                                                                                  over 0.5 ns
gap feed               4.625    219.32  14.610  +0.526  +0.076  0.955   0.440/0.239  131.2 ps     rule 6 failed
gap feed, diode at     4.669    180.12  14.601  +0.286  +0.080  1.046   0.478/0.311  130.5 ps     5 pins over 0.5 ns
global route                                                                                      slew
gap feed, diode after  4.625    219.32  14.608  +0.526  +0.076  0.955   0.440/0.236  131.2 ps     all passed
the rounds (adopted)
=====================  =======  ======  ======  ======  ======  ======  ===========  ===========  ==================

Latency, setup, hold, skew (over the top's registers) and port skew in ns; port skew is shift mode's
``scan_clk`` (against 1.2 ns, sign-off's port_skew_ns in every row) over func mode's ``core_clk``
(against 0.5 ns), at ss; power and clock power in mW,
clock pins the worst register clock pin slew at typical from the clock report. Setup and hold are
sign-off's worst over modes and corners.

- Same feed (``2026-12-27-top-branch-ways-same-feed.patch``, on 669adee, whose diode step after the
  rounds this trial did not have): the repeaters stand evenly on
  the shortest way with one vertical piece through a gap of the row between the two ends, from the same
  trunk buffer as before. The way of south 7 then ran 333 um east along the spine to the gap before it
  went down, and the delay cells beside its first repeater hung that wire on
  ``clock_trunk_spine_west_1``, which the routed repair left at 0.446 ns into its pins, over the 0.42 ns
  bound. Nine branches went round. Sign-off's clocks check failed on port skew
  (``u_collar_mask_q0_b.bist_addr0_q[2]`` at 5.072 ns against a mean of 4.552 ns, in func and bist).
- Gap feed: the branch takes its clock from the trunk net whose stretch holds the gap, and the way
  starts with a repeater beside that net's trunk buffer, so that the trunk carries no wire along the
  strip or down the gap. No clock driver stayed over the repair's bound from the third round on. The
  antenna repair after global routing had put a load gate (a buf_1 that drives nothing) on the trunk net
  ``clock_trunk_spine_west_4_out``, which the clock report's rule 6 failed.
- Diode at global route (``2026-12-27-top-branch-ways-diode-at-global-route.patch``, on 669adee): a load
  gate on a clock net gives way to a diode at its place right after the antenna repair, in the global
  route script of both levels (the quad had none, and its layout came out the same). The routes that
  the rounds start from changed with it: a leaf below the frame gate
  ``u_frame.g_spine[3].u_spine_block.g_word[1]`` was split twice, its second copy stood 217 um from the
  gate, and the gate (sdlclkp_4, the largest) drove its pins at up to 0.482 ns; three data nets stayed
  over the repair's bound after ten rounds, and sign-off's electrical check found five pins over 0.5 ns
  (0.611 ns at ``load_slew27679/A``). Its power run gave 132.6 mW of macro power against 171.8 mW in the
  other rows, for the same cells on the macros' pins; that was not examined further.
- Diode after the rounds (adopted, commit 669adee): the same swap in the top's routed repair after its
  last round, with the net routed again, so that the rounds run as in the gap feed row. Every check of
  the partial run passed and the clock report passed: 859 core tree stages (limit 900), rule 6 passing,
  no clock driver over the repair's bound. The rounds ran all ten, since one data net stayed over the
  repair's 0.42 ns bound (sign-off's 0.5 ns holds).

What the change costs
---------------------

The ways round the macros are longer than the straight lines, so the nine branches take more repeaters
and more delay cells: 122 delay cells in front of the branches and 25 behind early gates against 109 and
19, and 835 designed clock cells against 816. Clock power rose by 0.33 mW and the top's power by
0.33 mW, which stays under the top's goal of 219.55 mW by 0.23 mW. Hold fell from +0.083 to +0.076 ns.
The offset table's three spine branches (spine 0, 2 and 3) still cross its halo: no way with one
vertical piece clears it, and the script keeps the straight line there.

Commands
--------

::

   git clone /work/main trial && cd trial && git checkout 669adee && git apply runs/PATCH
   make zrf_quad zrf_top THREADS=6
   signoff run signoff/zrf_top.toml --out build/signoff/zrf_top -j 6 \
     --only slack,clocks,electrical,parasitics,goals,power
   scripts/clock_report
