RTL freeze and outline
======================

The RTL is frozen at this commit. The last RTL change (commit 92cba73, the table read mux split by macro
row) answered the first top layout's congestion report, and the later sign-off items of the top are in
its clock tree and repair, not in its logic. From here on an RTL change needs a reason from a report, a
review or a failing test, named in its commit, and CI runs coverage with the bench.

Coverage of the whole bench, ``signoff run signoff/LEVEL.toml --only coverage`` at 14:42:

========  ==============  ================
level     lines           branches
========  ==============  ================
zrf_quad  112 of 112      31 of 31
zrf_top   684 of 689      263 of 266
========  ==============  ================

The outline, measured on the routed layouts of commit 714414d (quad) and 7db84f4 (top) by the sign-off's
placement figures and ``scripts/floorplan_check``:

========  ========================  ==============  ===============  ======================
level     die                       die area        core area        utilization
========  ========================  ==============  ===============  ======================
zrf_quad  649.98 x 405.28 um        263,424 um2     252,724 um2      64% at floorplan, 71.6% final
zrf_top   3,290.0 x 1,645.0 um      5.412 mm2       5.301 mm2        57.3% at floorplan, 60.7% final
========  ========================  ==============  ===============  ======================

The project's own checks on the top's build of 14:36 (commit 7db84f4) with the quad's build of 13:21:
collar rule 0 violations over 497 functional inputs and 576 read data pins; flat timing across both
levels with the flow's parasitics, func and bist setup +0.806 ns at ss and hold +0.077 ns at ff, shift
+18.29 ns and +0.101 ns; clock report within the constraints' 0.5 ns slew limit in every mode (core tree
insertion 6.40 to 7.18 ns at ss); scan shift through all 41 chains passed; the four-state reset check
found no unknown control output in 399 core and 188 fabric cycles after reset.
