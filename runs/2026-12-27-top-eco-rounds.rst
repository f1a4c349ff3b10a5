Top's routed repair: rounds that no net can end
===============================================

In the fifth release 1.2 run (commit 669adee) the top's routed repair ran all ten of its rounds, since
one to three data nets stayed over its own slew bound (0.42 ns at ss, under sign-off's 0.5 ns) after
every round from the third on. The stage took 22 minutes of the top's 24-minute flow in CI, which then
took 39.5 minutes against its aim of 30. This record gives the cause and the change adopted at commit
57c92ad.

Cause
-----

A trial ran the repair again on the fifth run's routed top (commit 669adee with the repair logging, after
each round, every data net over the bound with its pins, routed wire and half perimeter; 6 threads). Its
rounds repeated the fifth run's counts (43, 9, 2, 1, 2, 2, 3, 1, ...).

============  =====  =======================================================================================
after round   nets   which
============  =====  =======================================================================================
1             43     35 routed at more than twice their half perimeter (up to 3,732 um of wire for 201 um,
                     in the channel between quads 1 and 2), most of them in the rows below quads 1 to 3 and
                     the gap of the clock pins; quad 1's ``res_data[36]`` net; one BIST address register
2             9      ``res_data[36]``, one BIST address register, seven repair nets
3             2      ``res_data[36]``, one 9 um net from an o31ai_1
4             1      ``res_data[36]`` alone
5             2      ``res_data[36]`` and one net that round 4's repair had made
============  =====  =======================================================================================

The net that stays is ``_00707_``, from quad 1's ``res_data[36]`` (on the quad's south edge, x 1,830.1,
y 671.4 um) to the buf_1 that the first round's slew repair put in (``load_slew24774``, y 615.9 um, 55 um
south of the pin) and an antenna diode beside it. The quad drives this output from a register with no
buffer: its timing view gives an output transition at ss of 0.234 ns at 11.7 fF and 0.628 ns at 33.5 fF.
The rows from the quad's halo down to y 655 um held 55 to 62 cells per 100 um between x 1,780 and
1,880 um (the gap of the clock pins, beside the channel between quads 1 and 2), and the buffer stood
where the legalizer found room. Each round routed the net again within one and a half times its half
perimeter (59.8, 69.4 and 73.3 um of wire after rounds 1 to 3), and the repair did not move or change
its buffer, so the net stayed at 0.43 ns. While it counted, each further round routed and extracted the
top again, and its own repair left one to three other nets over the bound, which the next round cleared.

Change
------

A data net over the bound no longer calls another round when no round can change it: its driver is a
macro's pin or a port, which no repair resizes, it has one load apart from antenna diodes, and the round
before left it over the bound with the same pins. The flow log names each such net in each round. Clock
drivers and setup still call rounds as before.

Result
------

Commit 57c92ad's repair on the fifth run's placement and tree (the quad and the top's stages up to the
detailed route of that run, 6 threads), with a partial sign-off run (slack, clocks, electrical,
parasitics, power, goals) and the quad's own sign-off of that run:

====================  ======  ==========  =========  =====  =======  ======  =====  ===========  ======
repair                rounds  setup (ns)  hold (ns)  skew   latency  power   clock  port skew    stage
====================  ======  ==========  =========  =====  =======  ======  =====  ===========  ======
fifth run (669adee)   10      +0.526      +0.076     0.955  4.625    219.32  14.61  0.440/0.236  22 min
57c92ad               4       +0.530      +0.076     0.955  4.623    219.31  14.61  0.457/0.238  13 min
====================  ======  ==========  =========  =====  =======  ======  =====  ===========  ======

Skew is sign-off's over the top's registers, latency its clock_latency_ns, port skew shift mode's
``scan_clk`` (against 1.2 ns) over func mode's ``core_clk`` (against 0.5 ns) at ss, power and clock power in mW. Slack, clocks,
electrical, parasitics and power passed; goals ERROR only on the bench figures, which a partial run does
not measure. The clock report passed (worst register clock pin 131 ps at typical). The stage's time is
that of the trial, run beside two other trials for its first rounds.

What stays open
---------------

``res_data[36]`` stays at 0.43 ns in the flow's extraction, over the repair's 0.42 ns bound and under
sign-off's 0.5 ns limit, which the electrical check holds. A buffer at each of the quad's output pins,
inside the quad, or room kept at the top beside the quad's south pins would remove the cause; both change
a layout that this release does not lay out again for it.
