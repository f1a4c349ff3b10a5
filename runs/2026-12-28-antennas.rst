Antennas through the quads
==========================

The top of commit eaf0153 broke the kit's antenna rule on one net into the quads, which neither the flow's
antenna check nor sign-off's had shown. This record gives what was measured on that layout, the cause, the
change and the layout after it. Every layout here was built at 6 threads in /work/main with an empty build
folder (the top of eaf0153 from a clean checkout of that commit; the layout after the change from the
working tree of the commit that adds this record, rebuilt from the top's floorplan on). The release figures
of the change are in the record of the ninth release 1.2 run.

The check on the GDS
--------------------

``scripts/antenna_gds.py`` (``make antenna-gds``) reads a level's merged GDS, the quads' and SRAMs'
layouts included, and follows the order in which the layers are made: at each metal and each cut, a net is
joined only by the layers made by then, so a gate, a driver or a diode counts at a layer only once those
layers join it. It holds the side area (perimeter times the layer's thickness) of each routing layer, and
the area of each cut, over the gate area joined at that stage to the kit's technology LEF
(``sky130_fd_sc_hd__nom.tlef``): 400 for met1 to met5 and 6 for the vias with no diffusion joined, the
PWL's line (2,600 + 400 per um2 of diffusion, and 6 + 36) with diffusion; drains and taps that a contact
reaches count as diffusion. Where a net joins less diffusion than the PWL's second break, the check holds
it to that line, which is more lenient there than the PWL. It exits 1 on a violation and 2 when it cannot
run (seen on a missing argument, a missing GDS and an unknown top cell). Both levels take 3 min 37 s at 6
jobs, the top's met4 stage the longest.

A first version counted no tap as diffusion and failed via2 and via3 at two via stacks of the VDD grid beside
the SRAMs, whose pieces at those stages joined a gate and no drain; with taps counted as diffusion they
pass.

The top of commit eaf0153
-------------------------

The check failed with one violation, exit 1::

   met3   side limit 400 bare, 2600 + 400/um2 with diffusion: 1 violations
   VIOLATION met3 ratio 640.8 limit 400.0 gate 0.1965 um2 at (2591.24, 660.69) net9657: agate: 0.1965,
     pmetal: 157.39, pmetal_factor: 0.8, ametal_eff: 125.912, adiodes: (0), ...
   1 violations

net9657 runs from ``rebuffer9657`` to ``u_quad2/ring_sl3[84]``, ``u_quad3/ring_sl3[4]`` and a scan input
of the top. It climbs to met4 beside its driver and comes down to met3 along the quads' south edge, so at
the met3 stage the piece along the edge joins no driver. Its met3 has 157.39 um of perimeter: 145.40 um in
the top and 11.99 um inside quad 3, where ``ring_sl3[4]`` runs on met3 before it reaches met4. The only gate
joined at that stage is that of ``u_quad2/ring_sl3[84]``'s port buffer, 0.1965 um2; the gate of
``ring_sl3[4]``, 0.2475 um2, joins inside quad 3 from met4 on. (116.32 + 9.59) / 0.1965 = 640.8 against 400.

The quad's abstract says all of it: ``ring_sl3[84]`` has ``ANTENNAGATEAREA 0.196500 LAYER met2``,
``ring_sl3[4]`` has ``ANTENNAGATEAREA 0.247500 LAYER met4`` and ``ANTENNAPARTIALMETALSIDEAREA 9.592000
LAYER met3``. The same net at met3, at ``u_quad2/ring_sl3[84]``, by three readings of that layout:

=====================================================  ===============  ==========
reading                                                met3 side ratio  result
=====================================================  ===============  ==========
the router's check with the quad's abstract as written  640.77           VIOLATED
the router's check with the flow's copy of it           283.59           passed
sign-off's antenna check (its OpenROAD, its export)     261.98           passed
=====================================================  ===============  ==========

The flow's copy of the abstract stated each gate area without its layer, on the belief that the router's
check read the layer form as no gate. Read so, the gate of ``ring_sl3[4]`` counted at met3 too: 125.91 /
(0.1965 + 0.2475) = 283.59, and the flow never repaired the net. The router's check counts each gate from
its layer and the abstract's metal inside the quad, as the GDS does. Sign-off's OpenROAD counts both gates
at every layer and leaves the metal inside out: 116.32 / 0.4440 = 261.98.

The change
----------

The top reads the quad's abstract as the quad's flow writes it, and the copy is gone. Nothing else of the
flow changed. In the top rebuilt with it, the repair after global routing found 519 nets over the rule
with its 30% margin and put in 68 diodes and 47 repeaters; the router's cure after detailed routing left
none, and the routed repair's rounds none (``07_eco_antennas.rpt``: 0 net violations). The routed repair
ran 4 rounds. The finished top has 110 diodes, against 250 before; the copy had counted each gate that
joins a quad pin from a higher layer at the lower layers too, which flags pieces that join no gate there.

``make antenna-gds`` on that layout: 0 violations on the quad, 0 on the top.

What sign-off reads now
-----------------------

Sign-off's antenna check fails 21 nets of the new top, each at a quad pin whose gate joins inside the quad
from a higher layer than the one it flags (met4 for 18, met3 for three at met2). The first:

::

   Net: net14773
     Pin:   u_quad2/ring_sl3[16] (zrf_quad)
       Layer: met3
         Partial area ratio:  452.78
         Required ratio:  400.00 (Side area) (VIOLATED)

net14773 drives ``u_quad2/ring_sl3[16]`` alone, whose abstract gives ``ANTENNAGATEAREA 0.159000 LAYER
met4``: its met3 piece next to the pin joins no gate at the met3 stage, and at met4 it joins its driver.
The GDS check and the router's check pass all 21. The item stays open in the pending list as
``zrf_top:antenna``, with a reason that starts with 'tool:', and ``make antenna-gds`` stands in for it; it is
a step of ``make signoff``.

Run again on 28 December, on the layout of the ninth release 1.2 run (commit 01f2a05, its fresh-clone
build), with the same sign-off version (1.6d): ``signoff run signoff/zrf_top.toml --only antenna`` failed
the same 21 nets with the same ratios (net14773 at 452.78 the first), in 95 s. The row stays open.

Not done
--------

- The quad's input ports still reach their buffers through long wires inside the quad (122 of the 697 port
  buffers sit 100 um or more from their pin), so a pin's own metal can take much of its budget: 88 inputs without
  a diode use more than half of the 400 inside the quad. The router's check counts that metal at the top,
  and the GDS check passed; the quad's flow was not changed.
- Many nets end close to the limit. A probe that ran the check with every limit at 90% (a copy of the
  check with its limits scaled, not kept) found 335 pieces at or over it on the new top, 160 inside the
  quads (the same 40 in each, which the quad's own repair holds under 400) and 175 of the top's nets,
  against 332 on the top of eaf0153 (160 and 172). Of the pieces without diffusion, the same probe, run again
  on 28 December on the ninth run's top, found 32 at 98% of the limit or more (392 to 399.8, the highest
  met3 at (2698.0, 1157.6)) and 116 at 95% or more, against 34 and 114 on the top of eaf0153, where the
  fault report named net9657 alone. The repair after global routing works to 70% of the
  limit and the router's cure after detailed routing to the limit itself; that was not changed.
- The GDS check was run on this machine's two levels only; the chip level is the integrator's (integration
  notes, section Placement and pins).
