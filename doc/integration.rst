Androsace-ZRF integration notes
===============================

``zrf_top`` is delivered as one hard block for the chip. It contains the nine SRAMs, the BIST controller and
collars, the scan chains of its own logic and four placed and routed copies of the partition ``zrf_quad``.
The chip places the block, feeds its supplies at the met5 strap ends on its west and east edges, drives its
three clocks and two resets, and connects the pins by edge as the interface document gives them
(Androsace-ZRF interface, section Top-level ports).

Hand-off views
--------------

``make handoff`` collects the views in ``build/handoff``. Each is built from the committed files and the
installed tools, and none is committed.

==============================  ==========================================================
view                            content
==============================  ==========================================================
``LEVEL.gds``                   each level; the top's holds the quads and the SRAMs, the
                                quad's has its pin shapes on the drawing datatype
``LEVEL.lef``                   abstracts of the quad and of the top
``LEVEL_CORNER.lib``            timing views at slow, typical and fast
``LEVEL.v``                     final netlists with scan
``LEVEL_CORNER.spef``           extracted parasitics
``LEVEL_MODE.sdc``              constraints of each mode (func and shift for the quad,
                                func, bist and shift for the top)
``LEVEL_scan_chains.tsv``       the chain map (chain, position, instance, clock domain)
``bist_register_map.rst``       the register section of the interface document
``SHA256SUMS``                  checksums of the files above
==============================  ==========================================================

Supplies and power grid
-----------------------

The block has one supply pair, VPWR and VGND on the cells and vccd1 and vssd1 on the SRAMs, joined in the
top's grid. The top owns met5. Its straps run east to west and end in pins on the west and east edges, so
the chip's grid must reach both ends of every strap. The block's IR-drop share is 2.0% for the top and
1.0% for a quad, at 10 mW a 256x32 macro and 14 mW for the 512x32 macro. The chip's own grid takes what
is left of the 3% budget. No routing of the chip may cross the block on met1 to met5.

Clocks and resets
-----------------

``core_clk`` (9.433 ns) enters on the west edge and ``fab_clk`` (20 ns, asynchronous to the core) on the
north edge. ``scan_clk`` (40 ns) enters on the south edge and drives both trees while ``test_mode`` is 1.
The two clock roots are the clock muxes ``u_core_clock_mux`` and ``u_fab_clock_mux``. Port budgets count
from the mean clock arrival at the block's registers, so the chip times its side against that arrival,
which the timing views and the SDC give.

``core_rst_n`` is asserted asynchronously and released inside the block on ``core_clk``. It must stay low
for at least 60 ns. ``fab_rst_n`` is the AHB HRESETn and must be released synchronously to ``fab_clk`` by
the fabric, as AHB requires. A core reset leaves all nine tables undefined: software must reload the
offset table and the eight mask tables before it sets CTRL.RUN.

Bring-up sequence
-----------------

1. Release ``fab_rst_n`` and ``core_rst_n``.
2. Optionally start BIST (BIST_CTRL.START), wait for STATUS.BIST_DONE and read BIST_RESULT and
   BIST_ADDR_0 to BIST_ADDR_8. BIST overwrites every table.
3. Load the offset table and the eight mask tables over AHB while RUN is clear.
4. Set CTRL.RUN. Intake starts at the next ``hit_sof``.
5. To reload tables, clear RUN, wait for STATUS.IDLE, load, and set RUN again.

Test
----

In ``test_mode`` both trees run on ``scan_clk``, the reset synchronizer is bypassed, and the SRAM chip
selects are held inactive. ``scan_en`` selects shift. Each of the 41 chains has its own ``scan_in[i]`` and
``scan_out[i]`` on the south edge: bits 8q to 8q+7 are the chains of quad q, bits 32 to 39 the top's core
chains and bit 40 its fabric chain. The chain maps give the order of every chain. ``scan_out`` is held at 0
while ``scan_en`` is 0.
