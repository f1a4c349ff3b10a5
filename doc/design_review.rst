Androsace-ZRF design review
===========================

The plan was reviewed against the requirements before design work began, and
again later. Each review worked concrete cases through the plan and kept only
the faults it could show with a failing case. The plan was then corrected, and
the specification (Androsace-ZRF specification) holds the corrected design.
Edges count from the cycle in which the last hit word of frame N is on the pins
(cycle 0), and s is the cycle of the ``hit_sof`` of frame N+1.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - Back-to-back frames (s = 1). Engine 0's beats of frame N+1 were written
       on edges 5 and 6, while the positions stage of frame N still read the
       chosen road's mask from the store before edge 7. The SL0 position then
       came from the new class (frame N in class 3 with window 0x0100 and mask
       0x0380 gives p = 8, but the new mask 0x000E gives an empty AND).
     - The match registers the hits and the lowest set bit of every road and
       superlayer at edge 5, in a clock-gated register that then holds, and the
       stores are read by the match alone.
     - ``+test=workload``
   * - DR-2
     - high
     - The hit stream stops and software then clears RUN to reload the tables.
       RUN acted only at the next ``hit_sof``, which never came, so IDLE stayed
       clear and all table writes got ERROR.
     - Clearing RUN stops intake at once. A frame in progress finishes, and the
       tracks held for the next frame are dropped and counted.
     - ``+test=tables``
   * - DR-3
     - high
     - ``fab_rst_n`` passed through a two-flop synchronizer. A transfer in the
       first ``fab_clk`` cycle after HRESETn rose saw HREADYOUT high and OKAY
       while the slave was still held, and a write was lost.
     - ``fab_rst_n`` drives the fabric flops directly and is timed against
       ``fab_clk``.
     - ``+test=resets``, and the sign-off timing of ``fab_rst_n`` (recovery and
       removal)
   * - DR-4
     - medium
     - A BIST run with RUN clear and IDLE set. A table write got OKAY and was
       lost behind the collar mux, setting RUN fed March data to the engines,
       and a second start restarted the March.
     - STATUS.BIST_BUSY, which clears IDLE. Table access, BIST start and setting
       RUN get ERROR while it is set.
     - ``+test=bist_clean``
   * - DR-5
     - medium
     - ``fab_rst_n`` falls 50 ps before the core edge that captures a held write
       to 0x2404. Payload registers with a reset changed inside the setup
       window, and the core wrote 0x2004 or CTRL.
     - The payload registers have no reset and load only when a request starts.
       Only the request flop is reset.
     - ``+test=resets``, and the sign-off crossings check with the payload as
       qualified
   * - DR-6
     - medium
     - The fabric state machine read the asynchronous core reset flag directly,
       so WAIT (01) could resolve to DONE (11) and return OKAY with stale data.
     - The raw core reset clears only the request flop asynchronously, and the
       fabric reads it through a two-flop synchronizer that resets to 1: the
       flag rises at once with the reset and falls only through both flops,
       after the release. The state machine reads
       the flag, and ``ahb_hresp`` follows the state alone. A flag that rises
       within setup time of a fabric edge in WAIT_ACK, with the acknowledge
       seen, can leave RESPOND, ERROR, PENDING or WAIT_ACK; each ends the
       transfer with ERROR or with the response and data that the core had
       already returned (specification, section Clocks and resets).
     - ``+test=resets``, and the sign-off crossings check
   * - DR-7
     - medium
     - Beat 0 of frame N+1 needs its address register loaded on edge s+1, the
       edge that first registers ``hit_sof``. A sequence started from the
       registered ``hit_sof`` wrote its last beat on edge s+20, and the match
       missed it.
     - Between frames the address registers hold beat 0 of engine 0's class,
       taken from the track slots. The registered ``hit_sof`` starts the
       sequence at beat 1.
     - ``+test=review``
   * - DR-8
     - medium
     - The sequencer read the classes of frame N+1 from the track slots until
       edge s+16, while tracks of frame N+2 refilled them (a track of class 12
       in cycle s replaced engine 0's class 3).
     - ``zrf_mask_seq`` banks the eight classes and each pair's choice of halves
       at edge s+2.
     - ``+test=review``
   * - DR-9
     - medium
     - The met5 grid was fed at strap ends on the north and south edges. Met5
       runs east to west in sky130, so north-south straps would lie parallel to
       the met4 supply pins of the quads and macros and join none of them.
     - Met5 straps run east to west and are fed at both ends, on the west and
       east edges, with a pitch of at most about 35 strap widths.
     - The sign-off grid and ir checks at both levels, with the feed points as
       power sources
   * - DR-10
     - low
     - SL0 with phi_l 0 and offset −20 gives a start of −8, clamped to 0, so a
       hit on the predicted segment read d = −15 instead of +1.
     - The first fix added the clamp shift back into d_s. DR-14 replaced it, and
       the window is no longer clamped.
     - ``+test=review``
   * - DR-11
     - low
     - The rule that each accepted track gives one result contradicted the rule
       that an aborted frame gives no results.
     - One result for each accepted track of a completed frame. The tracks of an
       aborted frame are dropped and counted.
     - ``+test=random``
   * - DR-12
     - low
     - In R0 the port 1 address and chip select pins lie on the east and south
       edges, not the north, so a port 1 collar in the north strip routed seven
       of its nine inputs round the macro.
     - Port 1's muxes and BIST registers stand at the macro corner nearest its
       address pins, and only its read data capture sits at the far edge.
     - The run record of the first placed top in ``runs/`` (placement picture
       and worst port 1 address path)
   * - DR-13
     - low
     - An outline of 3,460 by 1,730 um (5.99 mm²) was smaller than the 6.1 mm²
       that the plan itself derived from the utilizations.
     - First outline 3,500 by 1,750 um, resized from the first synthesis.
     - The run record of the first placed top in ``runs/`` (utilization)
   * - DR-14
     - high
     - A clamped window was matched against road masks aligned to the unclamped
       one. With phi_l = 127 and offsets 20, 24, 32 and 40, the starts 71, 87,
       119 and 151 were clamped to 64, 80, 112 and 144. Hits on the predicted
       segments then appeared at bit 15 instead of bit 8, and the central road
       0x0180 missed all four superlayers.
     - No clamp. The window is cut at the unclamped start, segments outside the
       half ring read 0, and d_s = 2·p_s − 15.
     - ``+test=review``
   * - DR-15
     - medium
     - A core reset in mid-traffic is asserted asynchronously and can fall next
       to a macro clock edge, which can corrupt a table. The plan did not say
       whether the tables survive a core reset.
     - A core reset leaves all nine tables undefined, and they must be reloaded
       before RUN is set. The testbench scrambles them at every core reset.
     - ``+test=resets``
   * - DR-16
     - medium
     - Solid and checkerboard backgrounds do not give unequal values to two bits
       of the same parity, so coupling within 240 of the 496 bit pairs of a word
       went undetected.
     - Six backgrounds (32'h00000000, 32'h55555555, 32'h33333333, 32'h0F0F0F0F,
       32'h00FF00FF, 32'h0000FFFF), each with its complement.
     - ``+test=bist_faults``

Bench runs are named by their plusarg. The table names what covers each case,
not the outcome of a run.

Checked without a fault
-----------------------

The first review also recomputed the data widths (928 = 16 × 58, 464-bit half
rings, 232-bit spine pieces, 256 words a mask macro, 1,024 mask bits in 8
beats), the latency of 17 cycles against 18, the falling-edge read with more
than 3 ns of slack after the 10% derate (an estimate on the typical SRAM view),
the long one-cycle wires, the pin counts on the quad edges and in the 40 um
channels, the scan chain counts, the outline under 7 mm² and the IR share of a
quad, and found no fault in them. The chain counts rested on the estimated flop
counts. The first synthesis then gave the core domain of the top more flops
than seven chains hold, and the top was given an eighth core chain (the
specification, section Scan).

Changes after the reviews
-------------------------

The RTL added the following to the AHB path. They are described in the
specification, section Clocks and resets, and in the interface, section
Registers, and are not findings of the reviews.

* Address-phase holding registers without reset in the fabric, because write
  data is sampled in the first cycle of the data phase while the request may
  still wait for the previous acknowledge to fall.
* An acknowledge synchronizer that resets to 1, so that after a fabric reset a
  new request waits until the core has dropped an acknowledge that it still
  holds.
* A request that falls during a table access gets no acknowledge, because
  after the fabric reset that caused it a new request may already be waiting.
* The register block registers its idle, busy and count inputs once before use,
  to keep them off the access decision path.

Second review
-------------

The second review worked from the requirements, the specification and the
interface alone, with most weight on the changes listed above. Each finding is
given with its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-17
     - medium
     - ``u_offset_table`` is turned by 90 degrees, so its met4 supply stripes,
       which run north to south in R0 like those of the other macros, run east
       to west. The top's met5 straps also run east to west and lie parallel to
       them, and the top may not add met4 over the macro. No strap crosses a
       stripe, so the 14 mW macro joins the grid only where a strap happens to
       lie on a stripe, which the pitch rule does not arrange, and the check
       for an unconnected supply fails.
     - Four more met5 straps lie on the turned table's east-west met4 stripes, placed from the macro's own pin shapes by the grid script (flow/zrf_top/grid.tcl).
     - check_power_grid in the floorplan stage, and the sign-off grid and macros checks of the top
   * - DR-18
     - low
     - A frame starts with ``hit_sof`` in cycle a while RUN is set. Two CTRL
       writes clear RUN at edge a+1 and set it again at edge a+14. Nothing in
       the documents keeps them further apart, and the shortest register data
       phase of the interface is 6 fab_clk cycles (12.7 core cycles). A
       ``hit_sof`` follows in cycle a+15 in place of word 15, tracks arrive in
       cycles a+15 to a+30, and a full frame starts in cycle a+31. By the rule
       for setting RUN, the ``hit_sof`` in cycle a+15 starts a frame, so those
       tracks belong to the frame at a+31 and give results. By the rule for a
       frame that finishes after RUN was cleared, and by the interface row for
       it, no frame starts, so intake begins at a+31 and the tracks are
       ignored. The documents give both outcomes.
     - The specification now judges each ``hit_sof`` by RUN in its own cycle, so the ``hit_sof`` at a+15 starts a frame and aborts the finishing one, which is what the intake logic does.
     - ``+test=run_again``. At the nominal periods and every clock phase that
       it tried, two chained CTRL writes set RUN again 15 to 17 cycles after
       the clear, so no ``hit_sof`` can come between the set and word 15. The
       run covers the frame that finishes and a ``hit_sof`` in the last cycle
       before the set. With core_clk at 13 to 15 ns, within its rated range,
       the two writes act about ten core cycles apart, so the aborting case can
       be driven at the ports; no bench of the project runs those periods.
   * - DR-19
     - low
     - The quad's ``scan_in`` and ``scan_out`` budgets are 5.0 ns on its clock
       port, which carries scan_clk (40 ns) in ``shift``, so the quad's
       sign-off allows about 34.7 ns between a scan pin and its flop. The top
       wires these pins straight to its south ports, whose budgets are 20 ns
       each way in ``shift``, and that leaves about 19.7 ns for the top's wire
       and the quad's path together. A quad path of 25 ns passes the quad's
       sign-off and fails the flat shift timing. The 5.0 ns figure was derived
       for a top register and a one-cycle wire, which the scan paths do not
       have.
     - None in the quad, whose scan budgets are looser than the top's ports. The scan paths are judged across both levels.
     - scripts/flat_timing in shift mode at ss and ff
   * - DR-20
     - low
     - The interface puts the 0.3 ns setup uncertainty into the 5.0 ns that the
       top takes of each quad path and says that the quad keeps 4.4 ns. The
       quad's own sign-off applies the 0.3 ns again, as the targets require in
       every mode, so it allows 9.433 − 5.0 − 0.3 = 4.13 ns. A ``ring_sl3``
       input that reaches its register in 4.3 ns, setup included, meets the
       documented budget and fails the quad's sign-off by 0.17 ns. The outputs
       lose the same 0.3 ns.
     - The interface now gives the 4.13 ns that the quad keeps. Counting the uncertainty twice is conservative.
     - quad sign-off slack check; scripts/flat_timing
   * - DR-21
     - low
     - The south edge of the quad carries 642 pins, not the 641 of the pin
       table: 465 for ``ring_*``, 89 for ``trk_*``, 69 for ``mask_valid``,
       ``mask_engine``, ``mask_beat`` and ``mask_data[127:64]``, 2 for
       ``core_clk`` and ``rst_n``, and 17 for ``scan_en``, ``scan_in`` and
       ``scan_out``. The mean pitch is then 1.090 um, which still clears the
       0.92 um of met4.
     - Pin table corrected to 642.
     - doc/specification.rst, section Floorplan
   * - DR-22
     - low
     - The last row of the interface response table says that ERROR under reset
       includes every transfer whose data phase starts before the synchronized
       core reset flag falls. A register read that ends with OKAY 200 ns before
       ``core_rst_n`` falls also started before the flag fell, so a checker
       written from that row expects ERROR for it. The first part of the row
       and the specification (section Resets) give OKAY.
     - The response table now says that a transfer which has already ended keeps its response.
     - resets run (core reset in each phase of a transfer)

The second review found no fault in the unclamped window and its clamp in
padded coordinates, the six backgrounds and the length of the March, the fit
weights (recomputed from the radii), the tables left undefined by a core reset,
the counts of the 41 chains, the holding and payload registers of the bridge,
the acknowledge synchronizer that resets to 1, the abandoned table access, the
one-cycle lag of STATUS and the counts, the mask schedule under aborts and the
minimum reset lengths.

Timing exceptions
-----------------

Each exception of the constraints inside one clock tree rests on an argument
written beside it, and each argument has a check.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - exception
     - argument
     - covered by
   * - ``u_mask_seq.table_macro_q`` to ``u_regs.bridge_rdata``, setup 3,
       hold 2, in ``func`` and ``bist``
     - The select loads on the edge after a table read starts, three edges
       before the read data register takes the word, and no other access is
       accepted in between (specification, section Memories).
     - ``scripts/exceptions_check``, an assertion bound into the RTL for all
       twelve bench runs, seen to fail on ``tests/cases/table_select_late.patch``
   * - the four hold false paths across the bridge in ``shift``
     - Every endpoint is a scan flop that takes its scan input while
       ``scan_en`` is 1, or a synchronizer first stage that feeds only such a
       flop, so nothing that they capture reaches a chain.
     - the bridge noise pass of the top's scan shift simulation on the routed
       netlist (359 pins driven with 0, 1 and X), seen to fail on noise at a
       scan input and on two patched netlists

Review of the release 1.1 change
--------------------------------

The release 1.1 change (STATUS.BIST_DONE masked by the registered busy flag,
and the ID register at 0x018, made as an ECO on the routed 1.0 top) was
reviewed once, by reading, against the requirements and the release 1.0
documents, before it was made. The change was corrected for each finding. The
ECO's patches, script, make include and sign-off configuration
(``zrf_top_eco``) are kept in the release 1.1 commit d3c75cc, and the checks
named below are those of its sign-off. Release 1.2 took the change into the
sources, so none of these files is part of the current sources.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - ECO-1
     - high
     - Editing the register block in place would make the flow synthesize
       and lay out the top again from the 1.1 sources, so no 1.0 database
       would remain to start the ECO from.
     - The sources, benches, flow and 1.0 configuration stay at 1.0. The
       change is a patch in ``eco/`` that make applies to a copy, and the ECO
       is a script on the rebuilt 1.0 database, judged by a configuration of
       its own with a frozen table.
     - in d3c75cc, ``make base-check`` (the rebuilt base and the quad views
       against the 1.0 checksums) and the frozen check of ``zrf_top_eco``,
       both in its ``make signoff``
   * - ECO-2
     - high
     - Release 1.1 reads minor release 1, so 14 of the 16 release bits are 0.
       Synthesis removes their gates, and a later change to minor release 2
       needs a new gate, which changes the base layers.
     - Every release bit is a kept tie cell and gate pair behind
       ``zrf_release_bit``, under dont_touch.
     - the metal-only change to minor release 2 on the 1.1 top
       (``make release-trial`` in d3c75cc), judged by a frozen check that
       keeps the base layers, and a read of 0x018 on its netlist
   * - ECO-3
     - medium
     - Moving STATUS.BIST_BUSY onto the raw busy flag would let a CTRL write
       in the cycle in which BUSY first reads clear still get ERROR, since
       the access checks use the registered flag.
     - BIST_BUSY stays the registered flag, and BIST_DONE is masked by it
       with one gate and no register. Every cycle figure tied to BIST_DONE
       moves by one cycle.
     - bist_clean and bist_faults, which read STATUS in the exact cycles that
       the change moves and write in the cycle in which BUSY first reads
       clear
   * - ECO-4
     - medium
     - The top bench's errors run expects ERROR at 0x018, and each level
       already has the twelve runs that the bench allows. An extra quad
       bench does not count at a release, so quad mutants 97 and 107 would
       survive the release run.
     - The bench changes go into the existing runs through the patch, and
       the bench at the quad's ports is the quad's main bench.
     - the bench of ``zrf_top_eco`` in d3c75cc, and the quad's mutants in its
       release run
   * - ECO-5
     - low
     - The GDS carries time stamps, so a byte comparison of the quad GDS with
       that of 1.0 fails although the layout is unchanged.
     - DEF, LEF and Liberty are compared by checksum, and the GDS by layout.
     - the quad comparison in the release 1.1 record

The review found the tie cells' padding against npc.2 sound in every flow
stage.

Review of the release 1.2 plan
------------------------------

The plan for release 1.2 (clock trees designed from the floorplan at both
levels, with the benches locked at release 1.1) was reviewed once, by reading,
against the requirements, the released documents and the clock tree record of
release 1.0. The plan was corrected before work began, for every finding
that called for a change.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - CLK-1
     - high
     - A quad target of 1.9 ns lay below the floor of the planned tree. Of
       the quad's 3,834 flops, 3,160 sit behind clock gates, and the gated
       path at ss adds up to 2.15 ns (port driver 0.20 ns, root clkbuf_16
       0.38 ns, tap 0.44 ns, sdlclkp_4 0.61 ns, leaf clkbuf_8 0.45 ns, wire
       0.07 ns), 2.26 ns in the slow view. From the west pin the top's
       registers would then arrive at about 3.4 + 2.26 = 5.6 ns, over the
       top's target of 5.5 ns.
     - The quad's target is at most 2.2 ns on sign-off's
       ``clock_latency_ns`` (release 1.1: 2.458 ns), set from that stage
       budget. A clock gate may be cloned, with the equivalence proof. The
       clock pins move south (CLK-4), and the top's target is at most 5.5 ns
       on the same figure (release 1.1: 7.33 ns), with the mean top register
       near 4.7 ns.
     - the ``clock_latency_ns`` goals of ``signoff/zrf_quad.toml`` (2.2 ns)
       and ``signoff/zrf_top.toml`` (5.5 ns) in ``make signoff``, the clock
       report (``make clock-report``) with the insertion delay of each
       group at every corner, and the equivalence check of each level
   * - CLK-2
     - none
     - The locked pending row ``*`` was thought to let no NAME:CHECK row
       through, so that a pending miss would fail the lock. The sign-off
       command's lock check was tried on a copy of the project with the
       locked benches, and the rows ``zrf_top:slack:*``,
       ``zrf_top:goals:power_mw``, ``zrf_quad:mutants``, a full slack item
       and a project key each passed under ``*``.
     - No change. The project keeps one pending list, ``signoff/pending``,
       since a second list beside the benches is refused.
     - the lock check of every sign-off run
   * - CLK-3
     - medium
     - The floorplan estimate of a tree of 750 buffers has a worst register
       slew of 0.254 ns at ss, about 157 ps at typical, over the 150 ps
       allowed at a clock pin. Shorter leaf nets need more leaves (about 818
       buffers for 100 more leaves), and larger leaf buffers spend internal
       power against a power goal that has no margin.
     - At most 900 buffers in the core tree, delay cells included. Every
       clock pin within 150 ps at typical. Large clock buffers on the root,
       trunk and taps alone, and the leaves sized for the slew.
     - the clock report: rule 2 (at most 900 stages in the top's core tree),
       rule 3 (no fanout-one chains but the delay cells ``clock_delay_*``
       and ``scan_fabric_delay*``), rule 4 (clkbuf_16 only on
       ``clock_root*``, ``clock_trunk*`` and ``clock_tap*``), rule 5 (every
       clock pin within 150 ps at typical), rule 1 (no clock cell on a
       data net) and rule 6 (no data buffer, inverter or delay cell in a
       clock tree), and the ``power_mw`` and ``clock_power_mw`` goals of both
       levels, no higher than release 1.1
   * - CLK-4
     - medium
     - The plan's "middle of the south edge, beside ``scan_clk``" named two
       places. ``scan_clk`` sat west of ``u_mask_q0_b`` (x about 297 um),
       from where quad 3 is 3,304 um away, farther than from the west pin.
       The middle of the edge (x 1,645 um) lies under ``u_mask_q1_b``, and
       met5 carries no north-south wire. Moving the fabric clock mux south as
       well would add about 2.6 ns to the fabric tree for nothing.
     - ``core_clk`` and ``scan_clk`` stand in the gap between
       ``u_mask_q1_b`` and ``u_mask_q2_b``, with the core clock mux beside
       them. The trunk climbs the gap on met4 and runs along the spine on
       met5, so the far quad is about 1,960 um of trunk away. The fabric
       clock mux stays beside ``fab_clk``.
     - the floorplan checks (``core_clk`` on the south edge) and the clock
       report of the release 1.2 run. The gap itself is set by the
       floorplan script and has no check of its own.
   * - CLK-5
     - medium
     - With the release 1.1 benches locked, ``make signoff`` of release 1.0
       or 1.1 beside the current locked files fails the lock check, since
       the 1.1 top bench is a patch in its commit and 1.0 has no quad bench.
     - Releases 1.0 and 1.1 are rebuilt and signed off from clean clones of
       their commits (c568c8c and d3c75cc), as their release checks were.
       Their locked files are the limits alone.
     - the release records of 1.0 and 1.1, each from ``make signoff`` in a
       fresh clone

The review found sound the testbench's ``+id`` plusarg for the release 1.2
value (the locked top bench passed its twelve runs on the release 1.1 sources
with RELEASE 0x0102 and ``+id=5a520102``), the port budgets counted from the
mean register arrival, so that a change of insertion delay moves no budget,
the bounds of the bridge crossings, which ignore clock latency, a met5 trunk in
the spine between the straps at 610.88 and 660.88 um, and the scaling of delay
cells from ss to ff over about 2 ns of padding (about 40 ps at ff).
