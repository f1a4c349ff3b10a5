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
     - The raw core reset clears only the request flop asynchronously. The state
       machine and ``ahb_hresp`` read it through a two-flop synchronizer, and
       the minimum core reset length covers those cycles.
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
