Androsace-ZRF integration notes
===============================

``zrf_top`` is delivered as one hard block of 3,290 by 1,645 um. It contains the nine SRAMs, the BIST
controller and its collars, the scan chains of its own logic and four placed and routed copies of the
partition ``zrf_quad``. The chip places the block, feeds its supplies at the met5 strap ends on the west and
east edges, drives its three clocks and two resets, and connects the pins by edge. The function behind the
ports is given in the interface document (Androsace-ZRF interface).

Hand-off views
--------------

``make handoff`` packs the views of the release build into ``build/handoff``, or into the folder that
``HANDOFF`` names, and writes ``SHA256SUMS`` over them. It runs no stage of the flow. It stops, naming the
command that remakes it, when a view is missing or older than the layout it was made from, and it stops
when the folder holds files that are no views of this hand-off. None of the views is committed.

===========================  ==========================================================================
view                         content
===========================  ==========================================================================
``zrf_top.gds``              the block, with the quads and the SRAMs merged in
``zrf_top.lef``              abstract of the block
``zrf_top_CORNER.lib``       timing views of the block at ``ss`` (1.60 V, 100 C), ``tt`` (1.80 V, 25 C)
                             and ``ff`` (1.95 V, −40 C)
``zrf_top.v``                final netlist with the scan chains, with the quads and SRAMs as instances
``zrf_top_CORNER.spef``      parasitics of the top at the same three corners
``zrf_top_MODE.sdc``         constraints of the modes ``func``, ``bist`` and ``shift``
``zrf_quad.*``               the same views of the partition (``func`` and ``shift`` constraints), from
                             which the top was built
``LEVEL_scan_chains.tsv``    the order of every chain (chain, position, flop, clock domain)
``LEVEL_chain_map.tsv``      one row a chain, with its ``scan_in`` and ``scan_out`` pins, length, first and
                             last flop, and clock domain
``bist_register_map.rst``    registers, access rules and run rules of the memory BIST
===========================  ==========================================================================

The netlists and parasitics are those that the sign-off run of each level exported and extracted, so the
two name the same nets. The timing views are written one corner at a time from the functional
constraints without their driving cells, so the chip's own drivers time into them. The mode constraints are
written from the final layout, where the port budgets carry the clock arrival as a reference pin. Every
chain in a chain map is traced in the netlist from its ``scan_in`` pin to its first flop and from its last
flop to its ``scan_out`` pin, and the top's map also follows the 32 chains that run through the quads.

Placement and pins
------------------

With the block in R0 its pins lie on the die edge, on met3 (1.0 by 0.3 um) on the west and east
edges and on met2 (0.28 by 1.0 um) on the north and south edges, at a pitch of 2.04 um. The abstract
obstructs met1 to met5 over the whole block, so no wire of the chip may cross it. The positions below are
pin centres, counted from the south-west corner.

=====  =====  ================================================================  ===================
edge   layer  ports, south to north or west to east                             position (um)
=====  =====  ================================================================  ===================
west   met3   ``trk_valid``, ``trk_data``                                       y 459 to 504
west   met3   ``hit_sof``, ``hit_data``                                         y 514 to 633
west   met3   ``core_rst_n``                                                    y 643
east   met3   ``res_valid``, ``res_data``                                       y 459 to 504
north  met2   ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,      x 1,797 to 1,983
              ``ahb_haddr``, ``ahb_hready``, ``ahb_hwdata``, ``fab_rst_n``,
              ``fab_clk``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
south  met2   ``test_mode``, ``scan_en``, scan bits 32 to 40                    gap west of
                                                                                ``u_mask_q0_b``
south  met2   scan bits 0 to 7                                                  x 1,186 to 1,216
south  met2   ``core_clk``, ``scan_clk``, scan bits 8 to 15                     gap x 1,785.7 to
                                                                                1,995.0
south  met2   scan bits 16 to 23                                                x 2,564 to 2,595
south  met2   scan bits 24 to 31                                                x 3,206 to 3,237
=====  =====  ================================================================  ===================

The ``scan_in`` and ``scan_out`` pins of each chain stand side by side. Bits 8q to 8q+7 lie in the gap
east of the B mask macro of quad q. ``core_clk`` and ``scan_clk`` stand at the west end of quad 1's row, in
the gap between ``u_mask_q1_b`` and ``u_mask_q2_b``, where the core clock tree starts. Two rows give only
their gap, and the block's abstract gives the exact positions.

The abstract gives each pin's antenna model as the block's layout has it: the gate and diffusion areas
that join the pin, each with the layer from which it joins, and the metal of each layer between the pin
and them. The chip's nets into the block keep to the kit's antenna rule only if the chip's router counts
both, the layer of each area and the metal inside the block. A check that takes every gate area as
joined at every layer, or leaves that metal out, can pass a net that breaks the rule in the merged GDS;
sign-off's own antenna check reads the quad's abstract in that way. ``scripts/antenna_gds.py`` checks
the rule on a GDS through all its levels, in the order in which the layers are made.

Supplies and IR drop
--------------------

The block has one supply pair, VDD and VSS, which joins VPWR and VGND of the cells and the quads and vccd1
and vssd1 of the SRAMs. The top's grid ends in met5 straps that run east to west across the block, 3.0 um
wide at a pitch of 100 um for each net, and two straps 1.74 um wide of each net lie over the offset table.
Every strap ends in a pin 1.6 um deep on the west edge and another on the east edge, 18 straps of VDD and
19 of VSS. The chip's grid must reach both ends of every strap, because the block's IR drop was analysed
with the supply at all strap ends and nowhere else.

The static IR drop limit of 3% a rail is shared between the levels of the block, whose drops add. The top
takes 2.0% and a quad 1.0%. These shares use the whole 3%, so no part of it is left for the chip's grid,
and the drop of that grid up to the strap ends must be budgeted by the chip on its own. The sign-off runs
measured 1.30% for the release 1.2 top at 219.0 mW and 0.019% for a quad (eighth release 1.2 run, commit
48cf7ba), so about 1.7% of the 3% is unused at that power. Those figures are estimates (section Estimates).

Clocks
------

============  =====  ===============  ==============================  =================================================
clock         edge   period           tree root                       drives
============  =====  ===============  ==============================  =================================================
``core_clk``  south  9.433 ns, at     output of ``u_core_clock_mux``  core logic, SRAM clocks, the quads' ``core_clk``
                     most 15 ns
``fab_clk``   north  20 ns or longer  output of ``u_fab_clock_mux``   AHB slave and the fabric side of the bridge
``scan_clk``  south  40 ns            both muxes, in ``test_mode``    both trees
============  =====  ===============  ==============================  =================================================

``fab_clk`` is asynchronous to ``core_clk``. ``core_clk`` may run no slower than 15 ns and ``fab_clk`` no
faster than 20 ns, and ``fab_clk`` may stop while no transfer is in progress (specification, section Clocks
and resets). Each root mux stands beside its clock pin, so that the tree
starts at the edge. Both trees are designed from the floorplan. The core tree climbs from its root through
the gap between ``u_mask_q1_b`` and ``u_mask_q2_b`` on met4 to the spine and runs from there both ways
along the spine on met5, between the straps of the grid. Taps of equal delay reach the four quads' clock
pins. Branches from the trunk reach the register groups of the north and south strips, and delay cells
balance each branch against a quad pin plus the insertion delay of the quad's timing view. The clock pins
of each SRAM sit on the leaf of its own capture registers. Inside the quad, two root buffers at the clock
pin drive taps laid by location over the core, and the clock gates, the delay cells and the leaf buffers
follow. The port
budgets count from the mean clock arrival at the block's registers, so the chip must time its side against
that arrival, which the mode constraints give.

Clock insertion delays
~~~~~~~~~~~~~~~~~~~~~~

The core tree is balanced so that a quad's registers, reached through its clock pin and the quad's own
tree, see the clock when the top's registers do. Sign-off's clock latency must not exceed 2.2 ns at the
quad and 5.5 ns at the top, as goals of the two levels. The project's clock report gives the insertion
delay of each group of sinks (the top's registers, the quads' registers and the SRAMs) at every corner.

==============================  ============================  =================================  =========================
path                            from                          to                                 at ss, min / mean / max
==============================  ============================  =================================  =========================
core tree, top registers        ``core_clk`` pin              the top's registers                4.012 / 4.690 / 5.250 ns
core tree, quads' registers     ``core_clk`` pin              the quads' registers, flat         4.511 / 4.701 / 4.900 ns
inside the quad                 the quad's ``core_clk`` pin   the quad's registers               1.942 ns (mean)
fabric tree                     ``fab_clk`` pin               the fabric registers               1.461 / 1.477 / 1.500 ns
==============================  ============================  =================================  =========================

The figures are from the eighth release 1.2 run, of commit 48cf7ba (its clock report, and the quad's
sign-off run for the quad's own tree), with the mission derates; in that run both levels read SIGNOFF OPEN,
on the quad's power goal alone. The macros' clock pins arrive at 4.682 / 4.954 / 5.299 ns at ss.

Resets
------

Both resets are active low.

================  ===========================================  ==============================================
reset             minimum length                               release
================  ===========================================  ==============================================
``core_rst_n``    60 ns, at any rated clock                    at any time, since the block releases it on
                                                               ``core_clk`` and in the fabric domain
``fab_rst_n``     one ``fab_clk`` period with a rising edge    by the fabric, synchronous to ``fab_clk``
================  ===========================================  ==============================================

A core reset clears the core state, among it CTRL, the counts and the BIST results, and leaves all nine
tables undefined. While it lasts, and for two
``fab_clk`` cycles after it, every AHB transfer ends with ERROR. A fabric reset clears only the AHB slave and
abandons the transfer in progress. A table write in flight may then be done or not, and the other table
words and the registers are kept. ``fab_rst_n`` is timed
as an AHB input (section Port budgets), and ``core_rst_n`` within one core period from the pin, without a
hold check.

Bring-up sequence
-----------------

1. Start ``core_clk`` and ``fab_clk`` with ``test_mode`` and ``scan_en`` at 0, and hold both resets for at
   least their minimum lengths.
2. Release ``fab_rst_n`` on ``fab_clk`` and ``core_rst_n`` at any time. Repeat an AHB read of STATUS until
   it is answered with OKAY.
3. If the memories are to be tested, run BIST now (section Memory BIST).
4. Load the offset table and the eight mask tables over AHB while CTRL.RUN is clear. The address map is in
   the interface document (section Address map) and the word formats in the specification
   (Androsace-ZRF specification, section Data formats).
5. Set CTRL.RUN. Intake starts at the next ``hit_sof``.

After every core reset the tables must be loaded again before RUN is set, from step 4. To change a table
while the trigger runs, clear RUN, wait until STATUS.IDLE is set, load the table and set RUN again.

Port budgets
------------

A budget is the part of the clock period that lies outside the block at ss, 1.60 V, 100 C, given as input
delay for an input and output delay for an output. The constraints assume that every input is driven as by
``sky130_fd_sc_hd__buf_4`` and that every output drives 10 fF, and they limit every transition in the block
to 0.5 ns, the quads' own nets included.

==================================================  ==========  =================  =====================
ports                                               clock       mode               budget
==================================================  ==========  =================  =====================
``hit_sof``, ``hit_data``                           core_clk    func, bist         input 4.2 ns
``trk_valid``, ``trk_data``                         core_clk    func, bist         input 3.8 ns
``res_valid``, ``res_data``                         core_clk    func, bist         output 4.7 ns
AHB inputs and ``fab_rst_n``                        fab_clk     func, bist         input 8.0 ns
AHB outputs                                         fab_clk     func, bist         output 8.0 ns
``scan_in``, ``scan_out`` bits 0 to 39              core_clk    func, bist         2.0 ns each way
``scan_in``, ``scan_out`` bit 40                    fab_clk     func, bist         2.0 ns each way
every data input                                    scan_clk    shift              input 10 ns
every data output                                   scan_clk    shift              output 10 ns
==================================================  ==========  =================  =====================

In shift the tester drives every input within a quarter period after the ``scan_clk`` edge and strobes
every output a quarter period before the next edge.

Memory BIST
-----------

A BIST run tests both ports of all nine macros and overwrites every table. It is started over AHB by a
write of 1 to BIST_CTRL.START, which is taken only with CTRL.RUN clear, STATUS.IDLE set and
STATUS.BIST_BUSY clear and gets ERROR at any other time. STATUS.BIST_DONE first reads set 30,726 core
cycles later (30,725 in release 1.0), in the same cycle in which STATUS.BIST_BUSY first reads clear, and
STATUS is read until it shows it. BIST_RESULT then has bit i set
for every macro i that failed, and BIST_ADDR_i gives its first failing address. Macro i is the A mask macro
of quad q for i = 2q, the B mask macro for i = 2q + 1, and the offset table for i = 8. The registers are
given in the interface document (section Registers) and in the hand-off's BIST register map. After a run
the tables must be loaded before RUN is set.

Scan
----

With ``test_mode`` at 1 both clock trees run on ``scan_clk``, the core reset synchronizer is bypassed and
the SRAM chip selects are held inactive. ``scan_en`` at 1 selects shift, and both resets must stay high
while the chains shift. Each of the 41 chains has its own ``scan_in`` and ``scan_out`` pin on the south
edge.

=============  ===============================  ======  =================
scan bits      chains                           count   flops a chain
=============  ===============================  ======  =================
8q to 8q+7     through quad q, core domain      32      479 or 480
32 to 39       top, core domain                 8       614 or 615
40             top, fabric domain               1       143
=============  ===============================  ======  =================

The chain maps give the first and last flop of every chain and the chain order files every flop in order.
``scan_out`` is held at 0 while ``scan_en`` is 0. ``test_mode`` and ``scan_en`` are static in every mode
and must be 0 in functional use. The constraints time shift only, so a capture cycle on ``scan_clk`` is not
timed by the sign-off. The ``test_mode`` net runs die-wide with a buffer tree of its own, within the
0.5 ns slew limit at every corner.

Release and ID register
-----------------------

This is release 1.2 of the block. It has the function of release 1.1, and both levels are laid out again
with clock trees designed from the floorplan. The read-only ID register at offset 0x018 reads 0x5A520102
(block code 0x5A52, major release 1, minor release 2). ``core_clk`` and ``scan_clk`` stand in new places
on the south edge (section Placement and pins), and the other pins keep their edges. The interface
document lists the changes (section Changes between releases). Software can read ID to tell the releases
apart: release 1.1 reads 0x5A520101, and a read of 0x018 gets ERROR in release 1.0.

``make`` builds both levels of release 1.2 from the sources, ``make signoff`` signs them off, and
``make handoff`` packs the views.

Earlier releases
~~~~~~~~~~~~~~~~

Releases 1.0 and 1.1 are rebuilt and signed off from clean clones of their own commits, as their release
checks were: c568c8c for release 1.0 and d3c75cc for release 1.1. ``make signoff`` in such a clone
rebuilds that release. For release 1.1 it builds the 1.0 top and then runs the ECO on it, since the ECO's
patches, script and sign-off configuration are kept in that commit alone. Neither release can be signed
off beside the current locked files, which hold the release 1.1 benches. Release 1.1 has its top bench
only as a patch and release 1.0 has no quad bench, so the lock check fails for both.

Release changes in metal
~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 16 release bits ID[15:0] is a pair of kept cells beside the register block,
``u_regs.g_release[i].u_bit.u_tie`` (``sky130_fd_sc_hd__conb_1``) and ``u_regs.g_release[i].u_bit.u_gate``
(``sky130_fd_sc_hd__a21o_1``, which takes the bit into the read data). The bit is the tie output that the
gate's A2 input is wired to, HI for 1 and LO for 0, so a later release changes a bit by moving that one
wire to the other output of the same tie cell. No cell is added, moved or resized, and the base layers
stay as they are.

1. Run ``flow/zrf_top/release_change.tcl`` on the released database with ``MAJOR`` and ``MINOR`` set to
   the new release. ``make release-trial`` does this on a scratch copy in ``build/release_trial/zrf_top``,
   for minor release 3 unless ``TRIAL_RELEASE`` names another (``TRIAL_RELEASE="1 3"`` by default). The
   script finds the pairs by name, moves A2 of every bit that changes, and routes the two nets of each
   moved bit again.
2. Judge the result against the released layout with a configuration such as
   ``signoff/zrf_top_release_trial.toml``, whose frozen check keeps ``base_layers``, placement, clock
   tree, pins, outline and ports. ``make release-trial`` runs that check and then reads ID on the changed
   netlist in simulation, where it expects 0x5A520103 for the default release.
3. Change RELEASE in the register block's sources and the expected ID in the testbench, and run the full
   sign-off of the new release.

Estimates
---------

The kit has only a typical Liberty view of the SRAMs, which sign-off applies at every corner with a 10%
derate. Every timing figure of a path into or out of a macro is therefore an estimate. These are the
paths of the mask and offset reads, of AHB table access and of BIST at speed. The block's power
(219.0 mW in the sign-off run of the release 1.2 top of commit 48cf7ba, 171.2 mW of it in the SRAMs and
quads) and the IR
drop figures above rest on the same view and are estimates too.
