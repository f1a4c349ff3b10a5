Runs
====

One row a run that decided something. WNS is setup at ss 1.60 V 100 C and hold is at ff 1.95 V -40 C, in
ns, with TNS of setup; area is utilization of the core as the run reports it. Each row's record stands
beside this file.

==================  ===========  ============  =======  ======  ======  ==========  =====  ======  ======================================
run                 level        stage         WNS      TNS     hold    overflow    DRC    area    record
==================  ===========  ============  =======  ======  ======  ==========  =====  ======  ======================================
6002ff6             zrf_quad     sign-off      +0.720   0       +0.113  0           0      69.7%   2026-12-25-quad-signoff.rst
1eb3b0c             zrf_top      global route  +0.547   0       +0.102  GRT-0116    -      54.2%   2026-12-25-top-first-signoff.rst
714414d, 12:40      zrf_top      sign-off      -0.148   -0.148  +0.070  0           0      60.7%   2026-12-25-top-first-signoff.rst
714414d, 13:35      zrf_quad     sign-off      +0.727   0       +0.109  0           0      71.6%   2026-12-25-quad-signoff.rst
13:50               zrf_top      sign-off      +0.092   0       +0.067  0           0      60.7%   2026-12-25-top-second-signoff.rst
7db84f4, 14:38      zrf_top      sign-off      +1.016   0       +0.073  0           0      60.7%   2026-12-25-top-second-signoff.rst
recorded, OPEN      zrf_top      sign-off      +0.832   0       +0.074  0           0      60.7%   2026-12-25-top-second-signoff.rst
20eb715             zrf_top      slew, slack   +1.084   0       +0.096  0           -      60.7%   2026-12-25-closure.rst
85d5442, release    zrf_quad     sign-off      +0.727   0       +0.109  0           0      71.6%   2026-12-25-release.rst
85d5442, release    zrf_top      sign-off      +1.084   0       +0.096  0           0      60.7%   2026-12-25-release.rst
fdf79fc, ECO trial  zrf_top_eco  sign-off      +0.885   0       +0.096  0           0      60.7%   2026-12-26-release-1.1.rst
b9c19df, release    zrf_quad     sign-off      +0.727   0       +0.109  0           0      71.6%   2026-12-26-release-1.1.rst
b9c19df, release    zrf_top_eco  ECO           +0.812   0       +0.129  0           -      60.0%   2026-12-26-release-1.1.rst
b9c19df, release    zrf_top_eco  sign-off      +0.857   0       +0.096  0           0      60.7%   2026-12-26-release-1.1.rst
e401c81, release    zrf_quad     sign-off      +0.746   0       +0.090  0           0      71.2%   2026-12-26-release-1.2.rst
e401c81, release    zrf_top      sign-off      +0.261   0       +0.090  0           0      60.9%   2026-12-26-release-1.2.rst
f54cd78, release    zrf_quad     sign-off      +0.730   0       +0.088  0           0      71.2%   2026-12-26-release-1.2.rst
f54cd78, release    zrf_top      sign-off      -0.403   -0.408  +0.074  0           0      60.8%   2026-12-26-release-1.2.rst
65cce83, release    zrf_quad     sign-off      +0.730   0       +0.088  0           0      71.2%   2026-12-26-release-1.2-second-run.rst
65cce83, release    zrf_top      sign-off      +0.196   0       +0.089  0           0      60.8%   2026-12-26-release-1.2-second-run.rst
a1290aa, release    zrf_quad     sign-off      +0.696   0       +0.147  0           0      71.7%   2026-12-26-release-1.2-third-run.rst
a1290aa, release    zrf_top      sign-off      +0.294   0       +0.081  0           0      60.8%   2026-12-26-release-1.2-third-run.rst
47978f2, rebuild    zrf_quad     power trials  +0.696   0       +0.147  -           -      -       2026-12-26-quad-clock-power.rst
5e98183, release    zrf_quad     sign-off      +0.696   0       +0.147  0           0      71.7%   2026-12-26-release-1.2-fourth-run.rst
5e98183, release    zrf_top      sign-off      +0.295   0       +0.083  0           0      60.8%   2026-12-26-release-1.2-fourth-run.rst
d2c7d1f, trials     zrf_top      branch ways   +0.526   0       +0.076  -           -      -       2026-12-27-top-branch-ways.rst
669adee, release    zrf_quad     sign-off      +0.696   0       +0.147  0           0      71.7%   2026-12-27-release-1.2-fifth-run.rst
669adee, release    zrf_top      sign-off      +0.526   0       +0.076  0           0      60.8%   2026-12-27-release-1.2-fifth-run.rst
57c92ad, trial      zrf_top      repair        +0.530   0       +0.076  -           -      -       2026-12-27-top-eco-rounds.rst
57c92ad, release    zrf_quad     sign-off      +0.696   0       +0.147  0           0      71.7%   2026-12-27-release-1.2-sixth-run.rst
57c92ad, release    zrf_top      sign-off      +0.530   0       +0.076  0           0      60.8%   2026-12-27-release-1.2-sixth-run.rst
168aa53, trial      zrf_quad     power trial   +0.730   0       +0.146  -           -      -       2026-12-26-quad-clock-power.rst
168aa53, working    zrf_top      repair        -9.899   -12.084 +0.088  -           -      -       2026-12-27-release-1.2-seventh-run.rst
ca6fee9, release    zrf_quad     sign-off      +0.716   0       +0.141  0           0      71.8%   2026-12-27-release-1.2-seventh-run.rst
ca6fee9, release    zrf_top      sign-off      +0.116   0       +0.067  0           0      60.9%   2026-12-27-release-1.2-seventh-run.rst
4cf2a6c, release    zrf_quad     sign-off      +0.176   0       +0.147  0           0      76.5%   2026-12-27-quad-slew.rst
4cf2a6c, release    zrf_top      sign-off      +0.309   0       +0.078  0           0      60.8%   2026-12-27-quad-slew.rst
48cf7ba, trials     zrf_quad     slew trials   +0.264   0       +0.151  -           -      -       2026-12-27-quad-slew.rst
48cf7ba, release    zrf_quad     sign-off      +0.264   0       +0.151  0           0      76.1%   2026-12-27-release-1.2-eighth-run.rst
48cf7ba, release    zrf_top      sign-off      +0.717   0       +0.077  0           0      60.8%   2026-12-27-release-1.2-eighth-run.rst
eaf0153, rebuilt    zrf_top      GDS antenna   -        -       -       -           -      -       2026-12-28-antennas.rst
27d0ff3, release    zrf_quad     sign-off      +0.264   0       +0.151  0           0      76.1%   2026-12-28-release-1.2-ninth-run.rst
27d0ff3, release    zrf_top      sign-off      +0.729   0       +0.075  0           0      60.8%   2026-12-28-release-1.2-ninth-run.rst
==================  ===========  ============  =======  ======  ======  ==========  =====  ======  ======================================

The global-route row of the first top layout gives the clock-tree slack, since global routing stopped. The
sign-off rows' DRC column is the kit deck's count; every routed row had no router violation. The 20eb715
row is a run of the electrical, slack, clocks, antenna and routing checks alone, without the decks.

The ECO trial row is the first sign-off run of the release 1.1 ECO, with the 1.0 bench; it failed on
the old bench and on the names of the new cells (record of release 1.1). The ECO row gives the ECO
stage's own timing of the 1.1 top; its area is the flow's count without fill, the 1.0 finish stage's
60.0% with the 387 um2 of the new cells.

The e401c81 rows are the release 1.2 run before the last change of the top's tree, which failed on clock
slews; the f54cd78 rows are the release 1.2 run, whose top misses setup (record of release 1.2).

The 65cce83 rows are the second release 1.2 run, after the changes of the top's layout that its record
gives; the quad's layout is that of f54cd78. The top passes every check of its own there, and the quad's
power goals stay open (record of the second release 1.2 run).

The a1290aa rows are the third release 1.2 run, after the quad's routed repair took in the gates' outputs
and padded early branches to the quad's mean arrival, and the top's routed repair ran to seven rounds.
Every project check passes there; the quad's power goals stay open (record of the third release 1.2 run).

The 47978f2 row is the quad rebuilt from that commit with a partial sign-off run (slack, clocks,
electrical, parasitics, power, goals, equivalence), whose figures equal the a1290aa row's, and the base of
four clock power trials that were not adopted (record of the quad's clock power).

The 5e98183 rows are the fourth release 1.2 run, after the top's routed repair kept data buffers off the
tree's nets and ended its rounds once no clock driver over its bound could change. The quad's layout is
that of the third run; the power goals stay open (record of the fourth release 1.2 run).

The d2c7d1f row gives the adopted one of four top trees laid out on the fourth run's quad and top
placement with partial sign-off runs (slack, clocks, electrical, parasitics, power, goals); the record of
the top's branch ways gives all four.

The 669adee rows are the fifth release 1.2 run, after the top's branches that crossed a macro went round
it through the row gaps and a load gate of the antenna repair on a clock net became a diode. The quad's
layout is that of the third run; the power goals stay open (record of the fifth release 1.2 run).

The 57c92ad trial row is that commit's routed repair of the top run on the fifth run's routed top, with
a partial sign-off run (record of the top's routed repair rounds). The 57c92ad rows are the sixth release
1.2 run, after the top's routed repair stopped counting a data net that no round can change; its rounds
ended after the fourth. The quad's layout is that of the third run; the power goals stay open (record of
the sixth release 1.2 run).

The 168aa53 trial row is the quad with its taps drawn by location, rebuilt with a full sign-off run whose
only failures were the two pending rows of the goals it met and the recorded power figure (record of the
quad's clock power). The 168aa53 working row is the flow's own final report of the first top built on
that quad, whose routed repair ran ten rounds into an input net of quad 1 that the quad had routed with
a detour; it was not run through sign-off. The ca6fee9 rows are the seventh release 1.2 run, after the
quad's port nets were bounded in length: both levels read SIGNOFF PASS (record of the seventh release
1.2 run).

The 4cf2a6c rows are the first release run with the quad held to 0.5 ns: both levels read SIGNOFF OPEN on
the quad's power goal, and the clock report failed on data buffers in the trees and one quad gate's clock
pin (record of the quad's slew limit). The 48cf7ba trials row is the last of the quad's slew trials, on
that commit's flow, with a partial sign-off run (power, electrical, slack, clocks, goals). The 48cf7ba rows
are the eighth release 1.2 run: both levels read SIGNOFF OPEN, on the quad's power goal alone, and every
project check passes (record of the eighth release 1.2 run). The eaf0153 row is the top of that commit, rebuilt from a clean
checkout, on which the GDS antenna check found net9657 over the rule at met3 (record of the antennas
through the quads). The 27d0ff3 rows are the ninth release 1.2 run, with the top routed on the quad's
abstract as written: both levels read SIGNOFF OPEN, the quad on its power goal and the top on sign-off's
antenna check, a 'tool:' row, and on the quad's verdict; every project check passes, the GDS antenna check
included (record of the ninth release 1.2 run).
