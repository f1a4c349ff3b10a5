Androsace-ZRF specification
===========================

Design
------

Androsace-ZRF is the stereo z-road finder of a drift-chamber Level-1 track
trigger. Every frame of 16 core clock cycles it receives the hits of the four
stereo superlayers and up to eight 2D tracks, and for each accepted track it
returns one result word with z0, cot theta, the hit pattern and the tag of the
track. The chip contains one finder, built in sky130 (sky130_fd_sc_hd and
sky130_sram_macros) for a core clock of 106 MHz (9.433 ns).

The design has two levels. The top level ``zrf_top`` holds the nine SRAMs, the
frame and track front end, the mask sequencer, the result merge, the AHB-Lite
port, the registers and the BIST controller. It instantiates four copies of the
hardened partition ``zrf_quad``, one for each quadrant of phi. Each quad
contains ``ENGINES`` track engines, a constant of ``zrf_pkg`` that is 2 in this
design and may be 1. The quad takes no parameter, so all four copies are
one hardened block. At ``ENGINES = 1`` the design accepts one track a quadrant and
four a frame.

The ports, the register map and the behaviour seen at the ports are given in
the interface document (Androsace-ZRF interface).

=====================  ======  ============================================================
unit                   level   function
=====================  ======  ============================================================
``zrf_engine``         quad    current-track registers, window start, window cut, match,
                               choice, positions, fit
``zrf_quad``           quad    ring register, next-track registers, mask stores, engines
``zrf_frame``          top     input register, intake flag (from RUN), frame register in
                               five spine blocks of clock-gated word slots, ring buses
``zrf_track_in``       top     track intake under the intake flag, quadrant sort, drop
                               count, offset reads, track slots
``zrf_mask_seq``       top     mask reads for the four pairs, beat schedule, class bank,
                               table access on the mask macros
``zrf_result_merge``   top     result collection and serialization
``zrf_ahb``            top     AHB-Lite slave and fabric side of the bridge (fab_clk)
``zrf_regs``           top     core side of the bridge, registers, counts, table access,
                               ID register
``zrf_bist``           top     March controller for the nine macros
``zrf_bist_collar``    top     one collar at each macro
wrappers               both    ``zrf_sram_256x32``, ``zrf_sram_512x32``,
                               ``zrf_clock_gate``, ``zrf_clock_mux``, ``zrf_sync``,
                               ``zrf_reset_sync``, ``zrf_release_bit`` (top, from
                               release 1.1)
=====================  ======  ============================================================

Data formats
------------

A frame is 928 bits sent as 16 words of 58 bits. The rings follow one another in
the frame, lowest bit first, and segment 0 of each ring lies at phi 0.

==========  ============  =============
superlayer  segments (N)  frame bits
==========  ============  =============
SL0         160           0 to 159
SL1         192           160 to 351
SL2         256           352 to 607
SL3         320           608 to 927
==========  ============  =============

===================  ====  ==============================================================
item                 bits  content
===================  ====  ==============================================================
hit word             58    word w (0 to 15) carries frame bits 58w to 58w+57
track word           22    [21:13] curvature (two's complement), [12:4] phi0 (512 bins
                           a turn), [3:0] tag
result word          22    [21:15] z0, [14:8] cot theta (both two's complement),
                           [7:4] hit pattern (bit s set when SL s was hit), [3:0] tag
offset word          32    bits [8s+7:8s] hold the signed offset of SL s in segments of
                           that ring
mask word            32    two 16-bit road masks, the lower road number in bits [15:0]
mask beat            128   eight road masks of one superlayer
===================  ====  ==============================================================

The quadrant of a track is phi0[8:7] and its local phi, phi_l, is phi0[6:0]. The
curvature class is curvature[8:5], so there are 16 classes. The offset table is
addressed by the curvature read as a 9-bit unsigned number.

Each class has 16 road masks in each superlayer, 64 masks of 16 bits in all
(1,024 bits), sent to an engine as eight beats. Beat b holds superlayer b[2:1]
and roads 8·b[0] to 8·b[0]+7, road 8·b[0]+k in bits [16k+15:16k]. The mask of
road r in superlayer s is therefore in beat 2s + r[3], bits [16·r[2:0] +: 16].

The masks of quad q are kept in the pair of macros ``u_mask_q{q}_a`` (A) and
``u_mask_q{q}_b`` (B) at the word address {class[3:0], beat[2:0], half}. Half 0
is read on port 0 and half 1 on port 1, at the same address on A and B, and the
four words form the beat as {B half 1, B half 0, A half 1, A half 0}. Word
{c, b, h} of macro m (A is 0, B is 1) thus holds roads 8·b[0] + 4m + 2h and
8·b[0] + 4m + 2h + 1 of superlayer b[2:1] in class c. A pair holds 16 classes of
16 words, 256 words a macro.

Frames, tracks and results
--------------------------

A cycle means a core clock cycle, and a value in cycle t is on the pins during
that cycle and sampled at the edge that ends it. ``hit_sof`` marks word 0 of a
frame, and words 1 to 15 follow in consecutive cycles. The next ``hit_sof``
comes 16 or more cycles after the one before. The cycles after word 15 up to the
next ``hit_sof`` carry nothing, and ``hit_data`` is ignored in them.

A ``hit_sof`` less than 16 cycles after the ``hit_sof`` of the frame in progress
takes the place of one of its words 1 to 15 and aborts that frame. The abort
count goes up by one, the tracks of the aborted frame and those collected for
the next frame are dropped and counted, and the frame that the aborting
``hit_sof`` starts has no tracks.

Intake is controlled by CTRL.RUN, which is 0 after a core reset. The frame unit
derives an intake flag from RUN and the ``hit_sof`` stream, and the track intake
takes tracks only while that flag is set.

* Setting RUN starts intake at the next ``hit_sof``. That ``hit_sof`` starts a
  frame without tracks, since none were collected before it, and tracks are
  taken from its cycle on.
* Clearing RUN stops intake at once. A frame whose words are arriving finishes
  with its tracks and results, no later ``hit_sof`` starts a frame, and the
  tracks collected for the next frame are dropped and counted.
* While intake is off, ``hit_sof`` and tracks are ignored and not counted. The
  one exception is a frame that is still finishing after RUN was cleared. A
  ``hit_sof`` before its word 15 aborts it as above.
* Each ``hit_sof`` is judged by RUN in its own cycle. When RUN has been set
  again while a frame started before the clear is still finishing, the next
  ``hit_sof`` starts a frame (aborting the finishing frame if it comes before
  word 15), and tracks are taken from its cycle on.

A track on ``trk_valid`` and ``trk_data`` in any cycle from one accepted
``hit_sof`` up to the cycle before the next belongs to the frame that the next
``hit_sof`` starts. Tracks thus arrive one frame ahead of their hits. Each
quadrant accepts at most ``ENGINES`` tracks a frame, the first going to engine 0
and the second to engine 1. Further tracks of that quadrant are dropped and
counted.

Each accepted track of a completed frame gives one result word. A track for
which no road is hit in three or more superlayers gives pattern 0, z0 0 and
cot theta 0, with its tag. The results of a frame leave on ``res_valid`` and
``res_data`` one a cycle, in order of quad and then of engine, and all of them
before any result of the next frame. The drop count and the abort count are
16-bit counters that wrap around and are cleared only by a core reset.

Track engine
------------

Quad q receives, for each superlayer, the half ring of N/2 segments that begins
N/8 below its quadrant. Local segment i of quad q is global segment
(q·N/4 − N/8 + i) mod N, so neighbouring quads share a quarter of each ring.
Each engine works on one track and one set of mask stores.

Window
~~~~~~

The window start of superlayer s is a signed number. The engine computes it
from the next-track registers of the quad, and its current-track registers take
it, with the valid bit and the tag, on the edge on which the ring register
loads::

   w_s = floor(phi_l · N / 512) + N/8 + off_s − 8

Window bit j (j = 0 to 15) is local segment w_s + j of the half ring, and 0
where w_s + j lies outside 0 to N/2 − 1. The predicted segment is window bit 8.
The start is not clamped to the half ring, because a clamped window moves the
hits away from the road masks, which are aligned to the predicted segment. Any
construction that gives the same bits is allowed. The RTL pads the half ring with
16 zeros at each end and stores the start in padded coordinates, w_s + 16. It
clamps that index to 0 to N/2 + 16, which changes only starts whose window is
all zeros, so a window beyond either end of the half ring reads 0.

Match and choice
~~~~~~~~~~~~~~~~

For road r (0 to 15) and superlayer s, with m = window_s AND mask(s, r)::

   hit[r][s] = OR of the bits of m
   pos[r][s] = index of the lowest set bit of m, 0 when m is 0

The match registers hit and pos for all 16 roads and four superlayers at once
(256 position flops an engine), so the mask stores are read by the match alone.
The count of road r is the number of superlayers in which it is hit. The chosen
road, best, has the largest count, ties going to the lowest r. The track is
found when count[best] is 3 or more, and its pattern is hit[best] when found and
4'b0000 otherwise.

The match register is clock-gated and loads only at edge 5 (section Pipeline and
latency) of a frame in which the engine has a track. It then holds until the
next such frame, because the stores may take the beats of the next frame from
edge 5 on while the choice and the positions still read it.

Positions and fit
~~~~~~~~~~~~~~~~~

The positions p_s = pos[best][s] give the distance from the window centre in
half segments, d_s = 2·p_s − 15, from −15 to +15. A hit on the predicted
segment gives d_s = +1. Then::

   z_sum   = sum over s of z0_weight(pattern, s) · d_s
   cot_sum = sum over s of cot_weight(pattern, s) · d_s
   z0      = saturate(floor((z_sum + 128) / 256))
   cot     = saturate(floor((cot_sum + 128) / 256))

The floor is an arithmetic shift right by 8 and saturate limits the result to
−64 to 63. The largest sum is 15 × 3,108 = 46,620 (pattern 0111), so the sums
need 17 bits and the 7-bit results need saturation. The weights are zero for a
superlayer that is not in the pattern and for patterns with fewer than
three superlayers, so pattern 0 gives z0 = 0 and cot = 0.

Fit weights
~~~~~~~~~~~

The segments of each ring are 2 cm wide, so ring s has the radius
R_s = N·2 cm / 2π. The stereo angle makes one half segment of d_s equal to
10 cm of z at that radius, z_s = 10 cm · d_s.

==========  ==========
superlayer  R_s (cm)
==========  ==========
SL0         50.93
SL1         61.12
SL2         81.49
SL3         101.86
==========  ==========

The track is the line z(R) = z0 + R·cot theta, fitted by least squares with
equal weights over the n superlayers of the pattern. With the mean radius Rm
and S = sum of (R_s − Rm)² over the pattern, the fit is linear in the
measurements::

   cot theta = sum of b_s · z_s,   b_s = (R_s − Rm) / S
   z0        = sum of a_s · z_s,   a_s = 1/n − Rm · b_s

z0 is given in units of 4 cm and cot theta in units of 1/16, and the weights
carry 8 fractional bits. The integer weights are therefore::

   z0_weight(pattern, s)  = round(256 · (10 / 4) · a_s)
   cot_weight(pattern, s) = round(256 · 10 · 16 · b_s)

They are signed 12-bit numbers, held as constants in ``zrf_pkg`` and used by the
reference model as the same integers. In each row the z0 weights add up to 640
or 639 (2.5 × 256, since a common shift of one half segment moves z0 by
2.5 units) and the cot theta weights to 0 or 1.

=========  =====  =====  =====  =====  =====  =====  =====  =====
pattern    z0                          cot theta
---------  --------------------------  --------------------------
SL3..SL0   SL0    SL1    SL2    SL3    SL0    SL1    SL2    SL3
=========  =====  =====  =====  =====  =====  =====  =====  =====
1111       868    553    −76    −705   −613   −341   204    750
0111       1371   503    −1234  0      −1149  −287   1436   0
1011       853    533    0      −747   −574   −287   0      862
1101       1246   0      84     −691   −847   0      106    741
1110       0      1493   213    −1067  0      −1005  0      1005
=========  =====  =====  =====  =====  =====  =====  =====  =====

Note that the cot theta weight of SL2 is 0 in pattern 1110, because R_2 is the
mean of R_1 and R_3 and carries no slope information.

Pipeline and latency
--------------------

Edges are counted from the cycle in which the last hit word of frame N is on
the pins, cycle 0. Edge k ends cycle k − 1.

======  ==================================================  ======================
edge    stage                                               place
======  ==================================================  ======================
1       input register                                      top, west edge
2       frame register last word slot, ``ring_load``        top, spine
        registered
3       quad ring register (``ring_load`` high in cycle 2)  quad input
4       window register                                     engine
5       match (hits and 256 positions)                      engine
6       chosen road                                         engine
7       positions of the chosen road                        engine
8       fit and quad result register (``res_valid`` high    engine
        in cycle 8)
9       result collection                                   top, east end
10..17  ``res_valid`` and ``res_data`` output register      top, east edge
======  ==================================================  ======================

The quad result register loads five edges after the ring register. Up to eight
results leave on edges 10 to 17, so the last result of a frame is on the east
pins in cycle 17 at the latest, one cycle inside the required 18. The ring bus
from the spine to a quad and the result bus from a quad to the east end are
each one cycle of repeated wire with no logic, because the fixed latency leaves
no spare stage for them.

Mask schedule
-------------

Let s be the cycle in which the ``hit_sof`` of frame N+1 is on the pins. For
back-to-back frames s = 1. The match of frame N samples the engine mask stores
at edge 5, which is edge s + 4 at the latest. A store write and a match on the
same edge do not conflict, because the match takes the store contents from
before the edge.

The 16 beats of frame N+1 are written on edges s+4 to s+19. The first-half
engine takes edges s+4 to s+11 and the second-half engine s+12 to s+19, so the
match of frame N+1 (edge s+20 or later) sees all of them and the match of frame
N sees none. A quadrant with two tracks uses engine 0 for the first half and
engine 1 for the second. With one track, engine 0 takes the second half and the
first half is idle. At ``ENGINES = 1`` engine 0 always takes the second half.
Because a quadrant's second track arrives after its first, a track in cycle s−1
always lands in a second half.

The read path of a beat written on edge k is as follows.

====  ==========================================================
edge  step
====  ==========================================================
k−3   address registers of the pair load
k−2   SRAM latches the address
k−1   capture register beside the macro takes the read data
k     quad mask store takes the beat
====  ==========================================================

Beat 0 is written on edge s+4, so its address must load on edge s+1, the edge
that first registers ``hit_sof``. Between frames each pair's address registers
therefore hold beat 0 of engine 0's class, taken from the track slots, with the
chip selects active when engine 0 has a track. The registered ``hit_sof`` (high
in cycle s+1) starts the sequence at edge s+2 with beat 1. On that edge the
sequencer banks the eight classes and each pair's choice of halves from the slot
state of cycle s+1. That state holds every track that was on the pins up to
cycle s−1, so a track on the pins in cycle t must be visible in the class slots
in cycle t+2. Tracks of frame N+2 refill the slots from edge s+2 on. An abort
stops a sequence in progress.

Memories
--------

All nine macros are in the top level.

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 20 18

   * - instance
     - kit macro (wrapper)
     - words
     - port 0
     - port 1
   * - ``u_offset_table``
     - sky130_sram_2kbyte_1rw1r_32x512_8 (``zrf_sram_512x32``)
     - 512 x 32
     - AHB access, BIST
     - offset reads, BIST
   * - ``u_mask_q{q}_a``, ``u_mask_q{q}_b``
     - sky130_sram_1kbyte_1rw1r_32x256_8 (``zrf_sram_256x32``)
     - 256 x 32
     - AHB access, mask reads of half 0, BIST
     - mask reads of half 1, BIST

The macros register their inputs on the rising edge and write and read on the
falling edge, and their read data holds between reads. The read data pins allow
27.6 fF, and the read has only the half cycle after the falling edge. Each
``dout0`` and ``dout1`` therefore goes straight into a capture register beside
the pin, a plain flop with no enable, no reset and nothing between pin and D,
which loads every cycle. Its consumers qualify it with a valid
pipeline. The kit has only a typical Liberty view of the macros, so sign-off
applies a 10% derate to them and timing figures that rest on the macros are
estimates. The same Liberty sets a 0.04 ns slew limit on the address and
mask pins that no kit cell can meet. That limit is handled in the sign-off
configuration with a written reason.

An AHB read of a mask table takes its word from the capture register that the
macro select ``u_mask_seq.table_macro_q`` names, and the select loads only on
the edge after the access starts, three edges before the read data register of
the bridge takes the word. The core accepts no other access in between, so the
select holds for the three cycles that the constraints give this path.

A core reset is asserted asynchronously and can fall next to a macro clock
edge, so it leaves all nine tables undefined. They must be reloaded before RUN
is set. The testbench scrambles them at every core reset.

Memory BIST
-----------

One controller, ``zrf_bist``, tests all nine macros at the core clock. A collar
``zrf_bist_collar`` sits between each macro's functional registers and its pins
and adds one mux level, built of kit cells instantiated in the collar and fed
from the collar's BIST registers.

=======================================  ===================================================
macro input                              collar cell
=======================================  ===================================================
address, data, byte mask, write enable   ``sky130_fd_sc_hd__mux2_1`` (A0 functional, A1 BIST,
                                         S collar select)
chip select (``csb0``, ``csb1``)         ``sky130_fd_sc_hd__mux4_1`` (A0 functional, A1
                                         BIST, A2 = A3 = 1, S0 collar select, S1
                                         ``test_mode``)
=======================================  ===================================================

The chip selects are thus inactive in ``test_mode``. Nothing is added after the
read data. The collar compares the outputs of the functional capture registers
with the expected data one cycle after they load. A project script checks the
one-level rule in the routed netlist.

The controller runs March C− with six data backgrounds D, in the order
32'h00000000, 32'h55555555, 32'h33333333, 32'h0F0F0F0F, 32'h00FF00FF and
32'h0000FFFF. Background k (k = 1 to 5) sets bit i when bit k−1 of i is 0, so
any two bits of a word take unequal values in at least one background. Solid and
checkerboard backgrounds alone leave the 240 pairs of bits of equal parity (of
496 pairs) untested for coupling. For each background the elements are as
follows, with ~D the complement of D.

=======  ===========  ===================
element  order        operations
=======  ===========  ===================
M0       ascending    write D
M1       ascending    read D, write ~D
M2       ascending    read ~D, write D
M3       descending   read D, write ~D
M4       descending   read ~D, write D
M5       ascending    read D
=======  ===========  ===================

One operation is issued each cycle to all collars at once, at addresses 0 to
511. A 256-word macro ignores addresses 256 to 511, and its chip selects stay
inactive there. A read reads port 0 and port 1 in the same cycle, and both
captures are compared. The March takes 10 operations × 512 addresses × 6
backgrounds = 30,720 cycles. Counted from the core cycle in which the start
pulse of a START write is high (cycle 0), the controller is busy in cycles 1 to
30,724. These are one cycle before the first operation, the 30,720 operations,
and three cycles in which the last read passes the macro and its capture
register to the compare. The done flag and the final results are set from cycle
30,725 on. The register block shows the busy flag one cycle late, so
STATUS.BIST_BUSY and STATUS.IDLE read the run in cycles 2 to 30,725, and
STATUS.BIST_DONE, the done flag masked by that registered busy flag, first reads
set in cycle 30,726. Release 1.0 read the done flag unmasked, from cycle 30,725,
which showed BIST_BUSY and BIST_DONE together in that cycle.

Each collar keeps a fail flag and the first failing address. The first failing
address is the address of the word whose read data differs from the expected
word on either port, in the first failing read of the run. Reads are ordered by
background, then by element (M0 to M5), then by address in the order of the
element, ascending in M0, M1, M2 and M5 and descending in M3 and M4. With
several faulty words, the one read first in that order is reported, and later
failures change neither the flag nor the address. Both are cleared when a run
starts, and a macro that passed reports address 0. The results are kept until
the next start or a core reset.

Clocks and resets
-----------------

===========  =========  ===============  =================================================
clock        pin edge   period           drives
===========  =========  ===============  =================================================
core_clk     south      9.433 ns, at     the core logic, the macros' ``clk0`` and ``clk1``,
                        most 15 ns       the quads' ``core_clk``
fab_clk      north      20 ns or         the AHB slave and the fabric side of the bridge
                        longer,
                        asynchronous
scan_clk     south      40 ns            both clock trees in ``test_mode``
===========  =========  ===============  =================================================

A ``zrf_clock_mux`` at the root of each tree (``u_core_clock_mux`` and
``u_fab_clock_mux``) selects ``scan_clk`` in ``test_mode``.

``core_rst_n`` is asserted asynchronously and released through
``zrf_reset_sync``, which is bypassed in ``test_mode``. The quads take the
released reset on ``rst_n``. ``fab_rst_n`` is the AHB HRESETn, which the fabric
already releases synchronously to ``fab_clk``. It drives the fabric flops
directly and is timed against ``fab_clk`` like the other AHB inputs. A
synchronizer on it would let a transfer in the first cycle after reset complete
while the slave is still held.

The bridge turns each AHB transfer into a four-phase request and acknowledge.
The fabric keeps the address phase of a transfer (``phase_addr_q``,
``phase_size_q``, ``phase_write_q``) in registers without reset, and the write
data in ``phase_wdata_q``, which loads in the first cycle of the data phase.
These holding registers are needed because the write data is sampled in that
cycle, while the request may still wait for the acknowledge of the previous
transfer to fall. A new request waits for the synchronized acknowledge to be
low. When it starts, the payload registers of the bridge take address, size,
write flag and write data from the holding registers. They have no reset either
and load at no other time. Read data and the error flag sit in core registers
that load when the access completes and hold while the acknowledge is high, and
the fabric captures them into fabric registers (no reset) when it sees the
synchronized acknowledge.

Apart from the synchronizers, only the request flop (fabric) and the
acknowledge flop (core) of the bridge are reset, so neither reset can change a
payload that the other side may be capturing. The raw ``core_rst_n`` clears the
request flop asynchronously and resets the fabric's core reset flag
(``u_core_reset_sync``, a two-flop synchronizer that resets to 1). The flag
therefore rises as soon as the reset falls, asynchronously to fab_clk, and only
its fall, at the release, passes through the two flops. It feeds the fabric
state machine, and ``ahb_hresp`` follows the state alone. While the flag is set
every transfer gets ERROR, and one that is waiting for the core ends with
ERROR. Each choice of the state machine on the flag is between two codes one
bit apart, except in WAIT_ACK with the acknowledge seen, where it chooses
between RESPOND (3'b111) and ERROR (3'b100). A flag that rises within setup
time of that edge can leave 3'b111, 3'b100, 3'b110 (PENDING) or 3'b101
(WAIT_ACK), and no other code. The response and read data registers load at
that edge whatever the flag, and each of the four codes ends the transfer
either with ERROR or with the response and data that the core had already
returned. ``fab_rst_n`` sets the acknowledge synchronizer to 1, so after a
fabric reset a new request waits until the core has dropped any acknowledge
that it still holds. A request can also fall while the core is in a table
access, which only a fabric reset causes. The core sees the request through its
synchronizer two core cycles late, so it finishes the access and gives no
acknowledge, unless the request fell in the last two core cycles of the access:
the core then still gives a short acknowledge. The first fabric edge that can
take a transfer after a fabric reset comes at least 32 ns after the reset falls
(20 ns of reset, plus one fab_clk period, less the 8 ns release budget of
``fab_rst_n``), so core_clk may be no slower than 15 ns and fab_clk no faster
than 20 ns: two core periods then end before that edge, and the short
acknowledge has dropped before a transfer after the reset can sample it.
fab_clk may stop while no transfer is in progress. When it runs again, a new
transfer waits in PENDING until the acknowledge synchronizer reads low.

Resets
~~~~~~

Each reset can be asserted alone. Asserted together, they have both effects and
the AHB port starts afresh when both have ended.

=================  =====================================  ====================================
                   core reset alone                       fabric reset alone
=================  =====================================  ====================================
clears             all core state: intake, frame and      the fabric state machine and the
                   track slots, mask sequencer, quads,    request flop, and sets the
                   result merge, CTRL, the counts, BIST   acknowledge synchronizer
                   state and results, the acknowledge
                   flop, and the fabric request flop
keeps              the fabric payload registers           the core state, registers, counts,
                                                          BIST results and tables
tables             undefined                              unchanged, but a table write in
                                                          flight may be done or not done,
                                                          and no other word is touched
AHB                every transfer ends with ERROR while   the transfer in progress is
                   the reset lasts and for two fab_clk    abandoned, and the next waits
                   cycles after it                        until the core has dropped its
                                                          acknowledge
results            those in flight are lost               continue
=================  =====================================  ====================================

No port accepts a transfer while the logic behind it is in reset. The AHB port
answers ERROR while the core is in reset, the hit and track ports are ignored
because RUN is clear, and the AHB slave takes no transfer while ``fab_rst_n`` is
low.

Each reset's minimum length, with the paths that it must clear:

* ``core_rst_n`` must stay low for at least 60 ns, at any rated clock. That is
  three fab_clk periods at 20 ns and four core_clk cycles at 15 ns, but the
  minimum needs no clock edge inside it: all that the core reset clears or sets
  is reached asynchronously, namely the two flops of the core reset synchronizer
  and through them the core state, the fabric request flop, and the fabric's
  core reset flag, which rises at once. The flag's two fab_clk edges come after
  the release, where they hold the AHB port at ERROR, and add nothing to the
  minimum. The testbench applies core resets of 60 ns, with the nominal clocks.
* ``fab_rst_n`` must stay low for at least one fab_clk period with a rising
  ``fab_clk`` edge inside it. It resets only the fabric state machine, the
  request flop and the acknowledge synchronizer, all asynchronously. The
  handshake with the core needs no longer reset, because a new request waits
  for the acknowledge to fall.

Modes
-----

==========  ==================  ===========================================================
mode        clocks              held by case analysis
==========  ==================  ===========================================================
``func``    core_clk, fab_clk   ``test_mode`` 0, ``scan_en`` 0, collar selects at mission (0)
``bist``    core_clk, fab_clk   ``test_mode`` 0, ``scan_en`` 0, collar selects at BIST (1)
``shift``   scan_clk            ``test_mode`` 1, ``scan_en`` 1
==========  ==================  ===========================================================

The quad has the modes ``func`` and ``shift``. Its clock port ``core_clk``
carries core_clk in ``func`` and scan_clk in ``shift``, and ``scan_en`` is held
at 0 and 1 respectively.

Scan
----

Every flop but the first stage of a synchronizer is a scan flop. Each chain
holds at most 700 flops and stays in one clock domain and one level. The flow
swaps the flops right after the floorplan, stitches the chains by location after
a first global placement, and writes the chain map, which is part of the
hand-off.

=====================  ======  =============================  ==================
chains                 count   ``scan_in`` / ``scan_out``     capacity (flops)
=====================  ======  =============================  ==================
quad q                 8       bits [8q+7:8q]                 5,600 a quad
top, core domain       8       bits 32 to 39                  5,600
top, fabric domain     1       bit 40                         700
=====================  ======  =============================  ==================

The first synthesis, which keeps every register, gives 3,834 scan flops a quad
and 4,919 in the core domain of the top. A quad's flops are stitched into eight
chains of 479 or 480. The top's core flops are more than seven chains of 700 can
hold, so the top has eight core chains, and ``zrf_pkg`` sets ``TOP_CHAINS = 9``
and ``SCAN_CHAINS = 41``. The flop counts must stay within the capacities above.

The 41 ``scan_in`` and 41 ``scan_out`` ports are on the south edge. In the RTL
the quad declares ``scan_in[QUAD_CHAINS-1:0]``, unread, and
``scan_out[QUAD_CHAINS-1:0]``, tied to 0. The top connects quad q's chains
straight through to bits [8q+7:8q], and the top's bits 32 to 40 are unread and
tied to 0. Clock gates are ``zrf_clock_gate`` with ``test_enable`` on
``scan_en``.

In ``shift`` both clock trees carry ``scan_clk``, but the fabric and core trees
are not balanced against each other, so the four bridge crossings (payload into
the core registers, request into the core synchronizer, acknowledge into the
fabric synchronizer, read data and error into the fabric registers) have no hold
check in that mode. None of them can carry data in shift. Every register that
they reach is a scan flop, which takes its scan input while ``scan_en`` is held
at 1, and the first stage of a synchronizer, which is no scan flop, feeds only a
second stage that takes its scan input. Chains never leave their clock domain,
so the functional path between the domains is not a shift path.

Floorplan
---------

The outline is a 2:1 landscape rectangle, first 3,500 by 1,750 um (6.1 mm²),
under the 7 mm² limit. Utilization is counted as the floorplan tools count it.
A quad's cells over its core must be 64%. The top's cells, macros and partition
outlines over the top's core must be 58%. The macros take 1.81 mm², eight
256x32 macros of 479.78 by 397.5 um and one 512x32 macro of 683.1 by 416.54 um.
With 23,000 cells a quad and 17,000 in the top, the first outline corresponds to
a mean cell area of about 10.8 um². The first synthesis replaces that estimate,
and the outline is resized from it.

From north to south the bands are as follows.

==================  ========================================================================
band                content
==================  ========================================================================
north edge strip    AHB pins, ``zrf_ahb``, ``zrf_regs``, ``zrf_bist``, port 1 read data
                    capture of the A macros
A row               ``u_mask_q{q}_a`` in R0 with port 0 facing south, each above its quad
north strip         port 0 of the A macros with their collars and capture registers
quad row            ``u_offset_table`` turned by 90 degrees at the west end beside the
                    track input, ``u_quad0`` to ``u_quad3`` from west to east with 40 um
                    channels, the result merge at the east end
spine strip         spine blocks of ``zrf_frame``, track slots, ``zrf_mask_seq``, port 0 of
                    the B macros, result bus to the east
B row               ``u_mask_q{q}_b`` mirrored so that port 0 faces north, each below its
                    quad
south edge strip    port 1 read data capture of the B macros, test pins, scan ports
                    between the B macros, ``core_clk`` and ``scan_clk`` with
                    ``u_core_clock_mux`` between ``u_mask_q1_b`` and ``u_mask_q2_b``
==================  ========================================================================

In R0 a macro has port 0 data and byte mask on its south edge, port 0 address
and controls on the west, port 1 read data on the north, and port 1 address and
chip select mostly on the east. Port 1's muxes and BIST registers therefore stand at
the macro corner nearest its address pins, and only its read data capture sits
at the far edge.

A spine block stands under each channel and holds the two half-quadrant pieces
that its two quads share (the upper half of quadrant q and the lower half of
quadrant q+1, 232 bits). One block at each end holds the pieces shared by quads
3 and 0, so those 232 bits are registered twice instead of crossing the die. A
quad takes its ring and tracks on its south edge near the blocks that feed it,
the A macro's masks on its north edge and the B macro's on its south edge, and
sends its results from the east end of its south edge straight into the spine.
The plan put the result pins on the east edge, but the first routed top showed
the channels between the quads full with the wires that cross the quad row, so
the results moved to the south edge.

A quad's port net is the load that the top drives, through the quad's timing
view, so the quad's global routing keeps each port net within 1.5 times the
half perimeter of its pins. Without that bound, one layout routed the net from
``ring_sl3[66]`` to its buffer, 360 um along the south edge, over 1,064 um
(0.214 pF at the pin), and the top's routed repair strung buffers in front of
that pin in every round.

The width of the quad row sets the quad width, and the quad width sets the die.
A first quad 700 um wide fixed a die of 3,490 um and left the top at 54% against
its 58%, so the quad was reshaped to about 650 um wide at the same 64%, and its
height follows from its cell area.

==================  =============================================  ===================  ======================
figure              rule                                           first estimate       measured
==================  =============================================  ===================  ======================
quad cells          synthesis of ``zrf_quad``                      23,000               13,582
top cells           synthesis of ``zrf_top``, quads aside          17,000               9,942
quad core area      quad cell area / 0.64                          0.39 mm²             0.253 mm²
quad outline        width about 650 um, height from the core area  700 x 550 um         649.98 x 405.28 um
top utilization     (cells + macros + quad outlines) / top core    58%                  57.3% at floorplan
die                 2:1, from the top utilization                  3,500 x 1,750 um     3,290 x 1,645 um
==================  =============================================  ===================  ======================

The measured figures come from the flow of commit 714414d (synthesis reports and the floorplan stage).

Pins are placed by side. The quad numbers are for ``ENGINES = 2``.

=====  =====  ==================================================  =====
level  side   ports                                               pins
=====  =====  ==================================================  =====
top    west   ``hit_*``, ``trk_*``, ``core_rst_n``                83
top    east   ``res_*``                                           23
top    north  ``ahb_*``, ``fab_clk``, ``fab_rst_n``               92
top    south  ``scan_*``, ``test_mode``, ``core_clk``             86
quad   south  ``ring_*``, ``trk_*``, ``mask_valid``,              642
              ``mask_engine``, ``mask_beat``,
              ``mask_data[127:64]``, ``core_clk``, ``rst_n``,
              ``scan_*``
quad   north  ``mask_data[63:0]``                                 64
quad   south  ``res_*``, at the east end                          46
=====  =====  ==================================================  =====

The 688 pins on the south edge of the 650 um quad need an average pitch of
0.94 um. The pins stand on met2, whose 0.46 um tracks give about 1,400 slots
along the edge.

Power grid
----------

Quads route on met1 to met4 and have their supply pins on met4. The top routes
on met1 to met5 and owns the met5 grid. In sky130 met5 runs east to west and
met4 north to south, so the top's met5 straps cross the quads' met4 supply pins
and the macros' met4 supply stripes (``vccd1``, ``vssd1``) and join them with
vias. The macros block met1 to met4 over their whole area. The top adds met4
straps outside the quads and macros, and its grid is fed at both ends of each
met5 strap, on the west and east edges.

The static IR drop limit of 3% a rail is shared between the levels, whose drops
add. The top takes 2.0% and a quad 1.0%. The analysis assumes 10 mW for each
256x32 macro and 14 mW for the 512x32 macro, 94 mW for the nine.

A strap of length L fed at both ends and loaded evenly along its length with a
current I drops I·R/8 at its middle, with R = ρ·L/w for a strap of width w on a
layer of sheet resistance ρ. A strap that serves a band as tall as the pitch P
between straps of the same net carries I = J·P·L at a mean current density J,
so its drop is J·ρ·L²·(P/w)/8. For the top's share::

   P / w  ≤  8 · ΔV / (J · ρ · L²)

With ΔV = 2.0% of 1.60 V = 32 mV, ρ = 0.0285 ohm/sq (met5) and L = 3,500 um,
the limit is P/w ≤ 7.3·10⁻⁷ / J, J in A/um². A pitch of about 35 times the
strap width holds the met5 drop within the share up to J = 21 mA/mm², about
200 mW over the die at 1.60 V. The top's met4 straps and vias take part of the
same share, so the pitch is not made wider than that. The sign-off analysis of
the routed layout, at the power of the sustained workload, decides.

Clock tree
----------

The core tree has its root at the output of ``u_core_clock_mux`` and the
fabric tree at the output of ``u_fab_clock_mux``. The macros' ``clk0`` and
``clk1`` pins are sinks of the register tree, balanced with the address and
capture registers beside each macro, so that clock skew does not shorten the
half-cycle read. Each quad's ``core_clk`` pin is a sink whose insertion delay is
taken from the quad's timing view, and the top's tree balances it against the
top's registers, because the ring bus and the result bus are one-cycle paths
across the boundary. In ``shift`` both trees carry ``scan_clk`` through the same
muxes.

Both trees are drawn by the layout scripts from the floorplan. The scripts
find registers, gates, macros and pins by query, place every level above the
leaves, and name each cell that they add: ``clock_root``, ``clock_trunk_*``,
``clock_tap_*``, ``clock_branch_*`` and ``clock_leaf_*`` for the levels, and
``clock_delay_*`` and ``scan_fabric_delay*`` for the delay cells that balance
them. clkbuf_16 stands on the root, the trunk and the taps alone. Clock
buffers, clock inverters and clock delay cells serve the trees alone, and
synthesis and data repair never use them. Nor does data repair put its own
buffers into a tree: the nets that clock cells and gates drive are held from
the electrical repair at placement, at global routing and after routing, since
a gate's output, which synthesis leaves unmarked, took a data buffer from the
routed repair in the third release 1.2 run, and one from the repair at global
routing in front of seven gates' leaves in every quad once the quad's
constraints held 0.5 ns. The antenna
repair after global routing may guard a gate input by a load gate, a buffer
that drives nothing. At the top, after the routed repair's rounds, such a
buffer on a clock net gives way to a diode at its place and the net is routed
again: one stood on a spine trunk net in a trial of the ways round the macros
described under the top tree. The diode comes after the rounds, since done
right after global routing it changed the routes that the rounds started
from, and in that trial they ended with five pins over the 0.5 ns slew limit.

Quad tree
~~~~~~~~~

Of the quad's 3,834 flops, 3,160 sit behind its 19 clock gates, so the gated
path sets the mean insertion delay. Its stage budget at ss is given below.

=====================  ==========  =============
stage                  cell        delay at ss
=====================  ==========  =============
port driver            buf_4       0.20 ns
root at ``core_clk``   clkbuf_16   0.38 ns
tap                    clkbuf_16   0.44 ns
clock gate             sdlclkp_4   0.61 ns
leaf                   clkbuf_8    0.45 ns
wire                               0.07 ns
total                              2.15 ns
=====================  ==========  =============

The sign-off clock latency of the quad must not exceed 2.2 ns, which leaves
0.05 ns over the budget. The gates and the delay cells take clkbuf_16 taps,
each over at most nine of them within 450 um of half perimeter, since the clock
pins of the gates are held to the same 150 ps slew at typical as the
registers': taps over 570 to 760 um gave them up to 258 ps, and in the quad
laid out to the 0.5 ns slew limit two taps of ten on 640 to 660 um of net gave
the farthest gates 0.255 to 0.272 ns at ss, over the routed bound. The taps are
drawn by location over the whole core, not by register group: the ring slots,
the two engines and the two mask stores interleave across the quad, and taps
drawn for each group apart laid overlapping nets over the same area (11 taps
and 2.82 mW of clock power, against 6 taps and 2.47 mW by location). Two root
buffers stand at the ``core_clk`` pin, each over the taps of its own half of
the core, because one root over all the taps (724 um) made the tree 0.28 ns
slower.

A gate stands at the centre of its leaves. It is copied so that each copy
drives at most six leaves within 350 um, because one gate over a whole
mask store is too slow for the budget, and copies over twelve leaves reached
0.8 ns of slew at ss once routed. The copies share the gate's enable and test
enable, and the equivalence check of the quad proves them. The 674 registers
without a gate hang from delay cells that stand in for the gate, so that they
arrive with the gated registers; their leaves, too, are drawn by location over
the whole core.

A leaf drives at most 24 registers. Its load is bounded by its half perimeter
plus 20 um for each register, at most 540 um. A leaf of 23 registers over
115 um and one of 11 registers over 352 um both reached the 150 ps slew at
typical in a trial layout, so one register weighs as 20 um of wire, and 540 um
keeps about 6% below that slew. A leaf whose load is at most 250 um is a
clkbuf_4, and every other leaf a clkbuf_8.

The gates (sdlclkp_1, _2 or _4) and the delay cells (clkbuf_1, _2 or _4) are
sized to bring the mean arrival of their registers nearest the quad's mean. A
branch that stays early by more than 80 ps takes further delay cells, each
sized to bring it nearest the mean. A gated branch takes them behind its gate,
where they switch only while the gate is open, and a branch without a gate in
front of its delay cell. The sizes keep each output within 0.13 ns at ss by
the placement's estimate.

Routed clock nets came out up to three times as slow as that estimate: in the
first release 1.2 run a delay cell over ten leaves reached 0.91 ns at ss, and
185 tree pins of each quad were over the top's slew limit of 0.5 ns once timed
flat. After routing, up to five rounds of repair therefore hold the registers'
and gates' clock pins at ss to 0.25 ns (about 145 ps at typical) and the other
pins of the tree to 0.42 ns. A driver over its bound takes the next size of
its kind (clkbuf up to _8, sdlclkp up to _4, clkdlybuf4 up to _2), and one
that is already the largest shares its pins with a copy of itself beside it,
whose inputs join the same nets (a gate's copy takes its enable and test
enable). The nets that a gate or a clock buffer or delay cell drives count as
clock nets here, marked as such or not, since synthesis leaves the gates'
outputs unmarked and a repair that skipped them left 160 pins of each quad at
0.64 ns once timed flat. A faster driver brings its registers early, so each
driver so changed, and each gate and balancing delay cell from the start, is
kept to the mean arrival of all the quad's registers before the rounds: a pad
in front of it (clkbuf_2 or clkdlybuf4s15, s25 or s50, each timed in place)
brings its registers to within 0.14 ns of that mean where they come early,
and the next round resizes the pad if they moved past. Without the pads the
quad's port skew came to 0.35 to 0.39 ns against its limit of 0.3 ns, and
with pads that restored each branch's own earlier arrival, which a slow
routed net had made late, to 0.34 ns.

Top tree
~~~~~~~~

From a pin on the west edge, the far quad's clock pin was reached no earlier
than about 3.4 ns at ss, so the top's registers could not arrive before about
5.6 ns once balanced against a quad of 2.2 ns. ``core_clk`` and ``scan_clk``
therefore stand on the south edge in the gap between ``u_mask_q1_b`` and
``u_mask_q2_b``, with ``u_core_clock_mux`` beside them. The requirements fix
no edge for the clocks, and the test ports stay south. From the gap, each quad
pin is about 1,700 um of trunk away, against 2,700 to 3,200 um of tree from
the west pin in release 1.1.

The root buffer stands beside the mux. The climb runs up the gap on met4 to
the spine, between the top's met4 straps, since the macros block met1 to met4.
Buffers at the top of the climb drive the trunk both ways along the spine on
met5, between the straps at y 610.88 and 660.88 um, and the north trunk, which
crosses the quad row in the channel between ``u_quad1`` and ``u_quad2`` and
runs on met5 in the north strip. The trunk nets are kept to met4 and met5.

Trunk buffers stand at most 450 um apart. A clkbuf_16 that drove 650 um of the
spine trunk with its loads reached the 0.5 ns slew limit at ss, and 450 um
keeps below it. A trunk buffer stands at the midpoint of each pair of quad
pins, and a second one beside it drives the two taps of that pair alone, so
that the four taps are equally far from their drivers and each quad pin is
reached through the same number of stages. The taps are clkbuf_16 below the
quad pins.

Each clock gate of the top drives leaves over its own registers, drawn as in
the quad (at most 22 sinks, but with their load bounded at 460 um and their
half perimeter at 250 um, since the top's leaves reached 156 ps at typical
under a bound of 500 um; a leaf whose load is at most 320 um is a clkbuf_4,
which saved 1.4 mW of the top's power against a bound of 250 um), stands at
their centre, and is made sdlclkp_4. It drives up to three
leaves itself, and groups of leaves through clkbuf_8 buffers beyond that. The
registers and gates then fall into four bands (the south edge strip with the
gaps of the B row, the spine, the north strip, and the north edge strip with
the gaps of the A row) and sixteen columns, the gates apart from the
registers. Each column of a band takes a clkbuf_8 branch buffer at the centre
of its leaves, which are drawn in the same way, with a clkbuf_8 buffer over
each group of up to six leaves within 250 um. A column whose group holds fewer
than 16 registers joins the nearest group of its band and kind, as long as the
two together span at most three columns, so that it takes no branch buffer and
delay cells of its own: the edge strips hold such groups, and branches of two
to six registers had taken two to five delay cells each. Without the bound on
the span, one merged branch of the spine drove seven leaves over 1.4 mm at
1.2 ns of slew. The branch buffer is fed from the
trunk net whose stretch holds its column, the spine trunk for the two southern
bands and the north trunk for the others. The tree builder draws only the
fabric tree, below its mux. The clock
pins of each SRAM join the leaf net of their own capture registers through a
clkbuf_8 beside those registers, which drives the wire to the macro.

The registers are balanced against a quad pin plus the quad's insertion delay,
which is the middle of the earliest and latest clock tree paths of the quad's
slow view at the pin's slew. Delay cells in front of each branch buffer bring
the mean of its registers to that target, the largest first (clkdlybuf4s50,
clkdlybuf4s25, clkbuf_2). clkbuf_8 repeaters stand evenly along the way from
the trunk to the branch buffer, so that no net of the way is longer than
350 um, which a clkbuf_8 drives well inside the slew limit, and each delay
cell, which drives weakly, stands beside the cell that it drives. The way is
the straight line where that crosses no macro with its halo. A branch of an
edge strip whose straight line crosses a macro of the A or B row takes the
shortest way with one vertical piece through a gap of that row, takes its
clock from the trunk net whose stretch holds the gap, and starts with a
repeater beside that net's trunk buffer, so that the trunk carries no wire
along the strip or down the gap. On the straight line the repeaters had
stood on the macros and were legalized to their edges: in the fourth release
1.2 run one ended on the far side of ``u_mask_q1_b``, 476 um from its branch
buffer, and its net stayed over the repair's bound of 0.42 ns at ss. A clock gate whose
registers stay early by more than 80 ps takes delay cells behind it. In
``shift``, ``scan_clk`` reaches the fabric mux at the north edge through clkbuf_8
buffers at most 400 um apart up the gap and the channel between ``u_quad1`` and
``u_quad2``, and delay cells in front of the mux's ``scan_clk`` input bring the
fabric registers to the mean arrival of ``core_clk``, from which the port
budgets count.

After routing, the top's repair rounds judge the registers' clock pins at the
slow corner against 0.22 ns, which stands for about 130 ps at typical (the
flow's clock slews at ss ran 1.6 to 1.8 times those at typical), and the other
pins of the tree against 0.42 ns. A branch delay cell over its bound takes its
stronger twin (clkdlybuf4s25_2 or s50_2), and a leaf or branch buffer the next
size up to clkbuf_8, and a clkbuf_8 over
it shares its pins with a second clkbuf_8 beside it, each at the centre of its
half of the pins. clkbuf_16 stays on the root, trunk and taps. Each round
repairs the slews of the data nets, the tree's nets held out, before timing,
so that the timing repair has the last word. From the second round on, the data nets that the round
before left over the limit are first routed again within 1.5 times their
span, since buffering the same detour across a quad channel round after
round strung up to 14 buffers on one path. The rounds end when one leaves no
net over, at most ten: a net between the south strip and a buffer inside the
middle channel, whose vertical tracks the climb of the trunk shares, went
round through the next channel (1.8 mm for a span of 310 um) and took seven
rounds to clear.

The run record of release 1.2 gives the insertion delays, the cell counts and
the power of both trees.

Slew limit and electrical repair
--------------------------------

The constraints of both levels, the quad's included, hold every transition to
0.5 ns at every corner, so each level's sign-off judges its nets against that
limit and every repair of its flow works to it. Synthesis of the quad keeps
the kit's limit (1.5 ns at ss) and leaves the 0.5 ns to the layout's repairs
on placed and routed wires: synthesis that buffered for it ahead of placement
added 2,500 um2 of cells, and the routed quad drew 0.13 to 0.16 mW more on the
locked workloads.

In the quad, placement and global routing repair to the limit on estimates,
and the timing-driven placement keeps none of its own repair, which kept from
an overflow of 0.2 on spent 18% of the cells' area on buffers and sizes. After
routing, rounds of repair hold each data net at ss to 0.46 ns by the flow's
extraction, which read at most 6.3% less slew than sign-off's on the nets over
0.35 ns. A driver over that bound takes the smallest larger size of its family
that brings its net within 0.45 ns, and the electrical repair buffers the nets
that no size brings within it, since a buffer costs more power than a larger
driver on the same net. After the clock rounds a power round gives each data
cell, largest first, the smallest size of its family (buf and bufbuf counting
as one) that keeps its nets within 0.46 ns and its output pins 0.1 ns of setup
slack, since the repairs on estimates left drivers larger than their routed
loads need (a bufbuf_16 on 0.17 pF at 0.28 ns); data rounds then follow again.

The limit costs the quad power. Each of the 128 ``mask_data`` bits runs from
its input pin to 16 beat registers across both engines, on about 0.2 pF at
ss, and held to 0.5 ns these nets need about half as much drive again as at
the 0.6 to 0.8 ns that the quad's layout left them before its constraints held
the limit. In the eighth release 1.2 run the buffers of these nets drew
0.431 mW of internal power, against 0.232 mW in that layout, and the quad's
power on the locked workloads, 9.659 mW, is over release 1.1's 9.505 mW (the
run record of the quad's slew limit).

Sign-off levels and figures
---------------------------

================  ===================  ===================
level             modes                cells in the limits
================  ===================  ===================
``zrf_quad``      func, shift          46,000
``zrf_top``       func, bist, shift    34,000
================  ===================  ===================

The sustained workload of the testbench prints ``FIGURE tracks_per_frame``
(results per frame, at least 8) and ``FIGURE latency_cycles`` (the largest over
the run, at most 18). Sign-off takes timing at ss, 1.60 V, 100 C with 5% OCV
and hold also at ff, with 0.3 ns setup and 50 ps hold uncertainty in all modes.
Project scripts cover a scan shift through every chain, a four-state
reset simulation, flat timing across both levels, utilization, clock skew and
insertion delay, the collar rule in the routed netlist, and the floorplan and
scan targets.
