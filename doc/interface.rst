Androsace-ZRF interface
=======================

``zrf_top`` takes the hit stream and the track stream on its west edge and sends
the result stream from its east edge, all on ``core_clk``. Its tables, control
and status are reached through an AHB-Lite slave on ``fab_clk`` at the north
edge. ``core_clk`` and the test ports are on the south edge. The function behind the ports,
the pipeline and the reset behaviour are given in the specification
(Androsace-ZRF specification).

Top-level ports
---------------

A budget is the part of the clock period that lies outside the block, given as
input delay for an input and output delay for an output, at ss, 1.60 V, 100 C.

======================  ===  =====  ==============  =====  ==================================
port                    dir  width  clock           edge   budget
======================  ===  =====  ==============  =====  ==================================
``core_clk``            in   1                      south  9.433 ns period, at most 15 ns
``core_rst_n``          in   1      asynchronous    west   none
``hit_sof``             in   1      core_clk        west   input 4.2 ns
``hit_data``            in   58     core_clk        west   input 4.2 ns
``trk_valid``           in   1      core_clk        west   input 3.8 ns
``trk_data``            in   22     core_clk        west   input 3.8 ns
``res_valid``           out  1      core_clk        east   output 4.7 ns
``res_data``            out  22     core_clk        east   output 4.7 ns
``fab_clk``             in   1                      north  20 ns period or longer, asynchronous
``fab_rst_n``           in   1      fab_clk         north  input 8 ns (recovery, removal)
``ahb_hsel``            in   1      fab_clk         north  input 8 ns
``ahb_haddr``           in   16     fab_clk         north  input 8 ns
``ahb_htrans``          in   2      fab_clk         north  input 8 ns
``ahb_hwrite``          in   1      fab_clk         north  input 8 ns
``ahb_hsize``           in   3      fab_clk         north  input 8 ns
``ahb_hwdata``          in   32     fab_clk         north  input 8 ns
``ahb_hready``          in   1      fab_clk         north  input 8 ns
``ahb_hreadyout``       out  1      fab_clk         north  output 8 ns
``ahb_hresp``           out  1      fab_clk         north  output 8 ns
``ahb_hrdata``          out  32     fab_clk         north  output 8 ns
``scan_clk``            in   1                      south  40 ns period
``test_mode``           in   1      static          south  none (case analysis)
``scan_en``             in   1      static          south  none (case analysis)
``scan_in``             in   41     scan_clk        south  input 10 ns in ``shift``
``scan_out``            out  41     scan_clk        south  output 10 ns in ``shift``
======================  ===  =====  ==============  =====  ==================================

``core_rst_n`` and ``fab_rst_n`` are active low. ``test_mode`` and ``scan_en``
are 0 in functional use. Scan bits [8q+7:8q] belong to quad q, bits 32 to 39 to
the core chains of the top and bit 40 to its fabric chain (the specification,
section Scan).

Streams
~~~~~~~

Frames on ``hit_sof`` and ``hit_data``, tracks on ``trk_valid`` and
``trk_data``, and results on ``res_valid`` and ``res_data`` follow the
specification, sections Data formats and Frames, tracks and results. The
results of a frame whose last hit word is on the pins in cycle 0 appear in
cycles 10 to 17, at most one a cycle and in order. Their place within those
cycles is not fixed, and a checker must not depend on it.

Partition ports
---------------

``zrf_quad`` imports ``zrf_pkg`` and has no parameters. Engine e uses bits
[7e +: 7] of ``trk_phi``, [32e +: 32] of ``trk_off``, [4e +: 4] of ``trk_tag``
and [22e +: 22] of ``res_data``. The widths below are for ``ENGINES = 2``.

==================  ===  =====  ============  =====  ===============
port                dir  width  clock         edge   budget
==================  ===  =====  ============  =====  ===============
``core_clk``        in   1                    south  9.433 ns period
``rst_n``           in   1      core_clk      south  none
``scan_en``         in   1      static        south  none
``scan_in``         in   8      core_clk      south  input 5.0 ns
``scan_out``        out  8      core_clk      south  output 5.0 ns
``ring_load``       in   1      core_clk      south  input 5.0 ns
``ring_sl0``        in   80     core_clk      south  input 5.0 ns
``ring_sl1``        in   96     core_clk      south  input 5.0 ns
``ring_sl2``        in   128    core_clk      south  input 5.0 ns
``ring_sl3``        in   160    core_clk      south  input 5.0 ns
``trk_load``        in   1      core_clk      south  input 5.0 ns
``trk_valid``       in   2      core_clk      south  input 5.0 ns
``trk_phi``         in   14     core_clk      south  input 5.0 ns
``trk_off``         in   64     core_clk      south  input 5.0 ns
``trk_tag``         in   8      core_clk      south  input 5.0 ns
``mask_valid``      in   1      core_clk      south  input 5.0 ns
``mask_engine``     in   1      core_clk      south  input 5.0 ns
``mask_beat``       in   3      core_clk      south  input 5.0 ns
``mask_data``       in   128    core_clk      north  input 5.0 ns
                                              south
``res_valid``       out  2      core_clk      south  output 5.0 ns
``res_data``        out  44     core_clk      south  output 5.0 ns
==================  ===  =====  ============  =====  ===============

``mask_data[63:0]`` comes from the A macro on the north edge and
``mask_data[127:64]`` from the B macro on the south edge. ``rst_n`` is the
released core reset, asserted asynchronously and released on ``core_clk``.
In ``shift`` the ``core_clk`` port carries scan_clk.

The budgets come from the top's side of each path. A top register or the top's
capture register, a one-cycle wire across the die (1.5 to 2 ns of repeated wire,
as estimated before placement) take up to 5.0 ns. The quad's own sign-off
applies the 0.3 ns setup uncertainty again, so the quad keeps 4.13 ns, in which
each input reaches a register through at most a load enable or a small decode
into a clock-gate enable, and each output is driven from a register. Counting
the uncertainty on both sides is conservative, and flat timing across both
levels judges the real paths.

The quad is driven as follows.

* ``ring_load`` is high for one cycle, and the ring register takes
  ``ring_sl0`` to ``ring_sl3`` at the next edge. Bit i of ``ring_slS`` is local
  segment i of superlayer S. On the same edge the current-track registers of
  each engine take the valid bit, the tag and the window starts computed from
  the next-track registers.
* ``trk_load`` is high for one cycle, and the next-track registers take
  ``trk_valid``, ``trk_phi`` (phi_l), ``trk_off`` (the offset word) and
  ``trk_tag`` of all engines at the next edge. A valid bit of 0 means that the
  engine has no track. The top raises ``trk_load`` for frame N+1 in cycle s+4,
  with s the cycle of its ``hit_sof`` (the specification, section Mask
  schedule), so the quads load at edge s+5. This is after the ``ring_load`` of
  frame N and before the ``ring_load`` of frame N+1. An aborting ``hit_sof``
  raises ``trk_load`` in the same way, with every valid bit 0, also when RUN
  is clear.
* With ``mask_valid`` high, beat ``mask_beat`` of the store of engine
  ``mask_engine`` takes ``mask_data`` at the next edge. At ``ENGINES = 1`` a
  write with ``mask_engine`` 1 is ignored.
* ``res_valid[e]`` is high in the sixth cycle after the cycle in which
  ``ring_load`` is high, when engine e has a valid current track, and
  ``res_data`` carries the result word in that cycle.

AHB-Lite slave
--------------

A transfer is taken at a rising edge of ``fab_clk`` when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY
transfers get OKAY with no wait state. Write data is sampled in the first cycle
of the data phase. A taken transfer crosses to the core domain and is
answered with ``ahb_hreadyout`` low until it ends. It ends either with OKAY
(``ahb_hreadyout`` high, ``ahb_hresp`` low) or with the two-cycle ERROR
(``ahb_hresp`` high with ``ahb_hreadyout`` low, then ``ahb_hresp`` high with
``ahb_hreadyout`` high). The first cycle of the data phase is always a wait
state. An ERROR response changes nothing.

Latency
~~~~~~~

A taken transfer passes through the register stages below. Fabric edge 0 is
the rising ``fab_clk`` edge that takes the address phase, and the launch is the
fabric edge that sets the request flop. Register names are those within
``zrf_top``.

.. list-table::
   :header-rows: 1
   :widths: 24 42 12 22

   * - stage
     - registers
     - clock
     - edge
   * - address phase
     - ``u_ahb.phase_addr_q``, bridge state DATA
     - fab_clk
     - fabric edge 0
   * - write data
     - ``u_ahb.phase_wdata_q``, bridge state PENDING
     - fab_clk
     - fabric edge 1
   * - request flop (launch)
     - ``u_ahb.bridge_req``, with ``bridge_addr``, ``bridge_write``,
       ``bridge_size`` and ``bridge_wdata``, bridge state WAIT_ACK
     - fab_clk
     - fabric edge 2
   * - request synchronizer
     - ``u_regs.u_request_sync``, stages ``stage1_q`` and ``stage2_q``
     - core_clk
     - first and second core edges after the launch
   * - core access and acknowledge
     - the addressed register, ``u_regs.bridge_rdata``, ``bridge_error`` and
       ``bridge_ack``
     - core_clk
     - third core edge after the launch
   * - acknowledge synchronizer
     - ``u_ahb.u_ack_sync``, stages ``stage1_q`` and ``stage2_q``
     - fab_clk
     - first and second fabric edges after the acknowledge
   * - response
     - ``u_ahb.read_data_q`` and ``error_q``, bridge state RESPOND
     - fab_clk
     - third fabric edge after the acknowledge

A table access is started on the third core edge after the launch and takes
four more core cycles, so its acknowledge and read data follow on the seventh.
From the response edge on, ``ahb_hreadyout`` is high and ``ahb_hrdata`` carries
the read data, and the data phase ends at the next fabric edge. An ERROR
decided by the core starts its first cycle at the response edge and ends one
fabric cycle later.

The launch comes 40 ns after fabric edge 0, which is 50 ns after the falling
edge on which a master presents the address phase. Because the clocks are
asynchronous, the first core edge after the launch follows it by up to one core
cycle, and the first fabric edge after the acknowledge follows that by up to
one fabric cycle. The table gives the bounds that follow at the nominal periods
(``fab_clk`` 20 ns, ``core_clk`` 9.433 ns) for a transfer that starts with the
bridge idle. A lower bound is approached but not reached, and an upper bound is
reached.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 17 17

   * - interval
     - fab_clk cycles
     - core_clk cycles
     - bound (ns)
     - simulated (ns)
   * - fabric edge 0 to launch
     - 2
     - 4.24
     - 40
     - 40
   * - launch to core access
     - 0.94 to 1.41
     - 2 to 3
     - 18.87 to 28.30
     - 18.87 to 28.30
   * - fabric edge 0 to core access
     - 2.94 to 3.41
     - 6.24 to 7.24
     - 58.87 to 68.30
     - 58.87 to 68.30
   * - core access to response
     - 2 to 3
     - 4.24 to 6.36
     - 40 to 60
     - 40.00 to 60.00
   * - fabric edge 0 to response
     - 5 or 6
     - 10.60 or 12.72
     - 100 or 120
     - 100 or 120
   * - table access, launch to acknowledge
     - 2.83 to 3.30
     - 6 to 7
     - 56.60 to 66.03
     - 56.60 to 66.03
   * - table access, fabric edge 0 to response
     - 7 or 8
     - 14.84 or 16.96
     - 140 or 160
     - 140 or 160

The core access is thus the seventh or eighth core edge after fabric edge 0,
and the acknowledge of a table access the eleventh or twelfth.

The last column is the range seen in RTL simulation at the nominal periods by a
monitor bound to the bridge, over the twelve runs of the top's testbench and
three runs of a testbench that issues pairs of back-to-back transfers
(``tests/bridge_latency/run``, on the release 1.2 sources). It covers 7,663
transfers that reached the core with the bridge idle, 6,263 of them table
accesses, and 1,223 transfers taken on the edge that ended an OKAY transfer.
Every core access came on the third core edge after its launch, and every table
acknowledge four core edges after its access. The simulator places some fabric
edges 1 ps away from the period, so the figures are given to 0.01 ns.

A register read returns the values that the registers hold in the core cycle
that ends at the access edge, and a write takes effect at that edge. Two
transfers that start with the bridge idle therefore act as many core cycles
apart as there are core edges between their launches. For example, the start
pulse of a BIST run is high in the cycle that follows the access edge of the
START write, which is cycle 0 of the run. A STATUS read launched k core edges
after that write reads cycle k − 1, so BIST_BUSY reads set up to k = 30,726
(cycle 30,725), and BIST_DONE first reads set at k = 30,727 (cycle 30,726). A
CTRL or BIST_CTRL write launched at k = 30,727 is decided with BIST_BUSY clear.
The bist_clean and bist_faults runs of the top's testbench make these accesses,
and in the simulation above the monitor counted k = 30,726 for the STATUS read
that returned BIST_BUSY, and k = 30,727 for the read that returned BIST_DONE
and for the CTRL and BIST_CTRL writes, which got OKAY.

The first synchronizer stage decides which core edge takes the launch. A launch
within that flop's setup and hold window around a core edge can be taken by
that edge or the next, so the exact cycle counts hold for launches clear of the
window, and the bounds hold for all. In RTL simulation a core edge at the same
instant as the launch does not take it. This happened twice in the simulation
above, and both accesses came 28.30 ns after their launch.

The bridge is idle when the acknowledge synchronizer reads low. The request
falls at the response edge, and the core drops the acknowledge on the third core
edge after that. A transfer whose address phase is taken on the edge that ends
an OKAY transfer can find the acknowledge synchronizer still reading high, and
its request flop then waits in state PENDING and launches on fabric edge 3. Any
later transfer, and any transfer after an ERROR, finds the bridge idle, except
the first after a fabric reset (section Where requests meet). The data phase
lengths below are counted in fab_clk cycles from fabric edge 0 up to and
including the last cycle of the response. Every value in the table was seen in
the simulation above. For an ERROR while the core is in reset right after an
OKAY transfer, the core reset was asserted in the last cycle of the OKAY
transfer.

================================  ============  ================================
transfer                          bridge idle   taken on the edge that ends an
                                                OKAY transfer
================================  ============  ================================
register access, OKAY             6 or 7        7 or 8
table access, OKAY                8 or 9        9 or 10
ERROR decided by the core         7 or 8        8 or 9
ERROR while the core is in reset  3             3
================================  ============  ================================

Address map
~~~~~~~~~~~

===============  ===================  ===================================================
address          content              access
===============  ===================  ===================================================
0x0000..0x0FFF   registers            aligned word accesses only
0x1000..0x17FF   offset table         word a at 0x1000 + 4a
0x2000..0x3FFF   mask tables          table i at 0x2000 + 0x400·i, word a at +4a
other            unmapped             ERROR
===============  ===================  ===================================================

Tables take aligned byte, halfword and word writes and aligned reads of any
size. A read returns the whole word on ``ahb_hrdata``. Byte lane k is
``ahb_hwdata[8k+7:8k]`` and is written when bit k of the byte mask is set.

============  =================  ==========
``hsize``     ``haddr[1:0]``     byte mask
============  =================  ==========
0 (byte)      k                  bit k
1 (halfword)  k = 0 or 2         bits k and k+1
2 (word)      0                  all four
============  =================  ==========

The content of a mask word and of an offset word is given in the specification,
section Data formats.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - access
     - response
   * - IDLE or BUSY transfer
     - OKAY
   * - aligned word read of a register
     - OKAY
   * - aligned word write of CTRL that leaves RUN clear
     - OKAY
   * - aligned word write of CTRL that sets RUN, with BIST_BUSY clear
     - OKAY
   * - aligned word write of CTRL that sets RUN, with BIST_BUSY set
     - ERROR
   * - aligned word write of BIST_CTRL with START 0
     - OKAY
   * - aligned word write of BIST_CTRL with START 1, with RUN clear, IDLE
       set and BIST_BUSY clear
     - OKAY
   * - aligned word write of BIST_CTRL with START 1 at any other time
     - ERROR
   * - write of a read-only register
     - ERROR
   * - byte or halfword access to a register
     - ERROR
   * - aligned table access with RUN clear, IDLE set and BIST_BUSY clear
     - OKAY
   * - table access at any other time
     - ERROR
   * - misaligned access (``haddr`` not a multiple of the size)
     - ERROR
   * - ``hsize`` above word
     - ERROR
   * - unmapped address, including register offsets that name no register
     - ERROR
   * - any transfer with the synchronized core reset flag set in any of its
       wait states (a transfer that has already ended keeps its response)
     - ERROR

The synchronized core reset flag is set while the core is in reset and shortly
after, as the specification, section Resets, describes. A transfer whose wait
states have all passed with the flag clear keeps its response. A core reset
that falls within setup time of the response edge can leave either response.

Registers
---------

All registers are in the core domain. Bits that are not listed read 0 and
ignore writes. A read-only register (ro) refuses writes with ERROR. A
write-one register (wo-1) acts on a write of 1 and reads 0.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 46 12

   * - offset
     - name
     - access
     - fields
     - after reset
   * - 0x000
     - CTRL
     - rw
     - [0] RUN (trigger intake on)
     - 0x0
   * - 0x004
     - STATUS
     - ro
     - [0] IDLE, [1] BIST_BUSY, [2] BIST_DONE, [3] BIST_FAIL
     - 0x1
   * - 0x008
     - DROP_COUNT
     - ro
     - [15:0] dropped tracks, wrapping
     - 0x0
   * - 0x00C
     - ABORT_COUNT
     - ro
     - [15:0] aborted frames, wrapping
     - 0x0
   * - 0x010
     - BIST_CTRL
     - wo-1
     - [0] START
     - 0x0
   * - 0x014
     - BIST_RESULT
     - ro
     - [8:0] bit i set when macro i failed
     - 0x0
   * - 0x018
     - ID
     - ro
     - [31:16] block code 0x5A52, [15:8] major release, [7:0] minor release
     - 0x5A520102
   * - 0x020 + 4i
     - BIST_ADDR_i (i = 0 to 8)
     - ro
     - [8:0] first failing address of macro i, 0 when it passed
     - 0x0

* STATUS.IDLE is set when no frame is in progress, the quads and the result
  serializer are empty, the mask sequencer is idle and BIST is not busy. It
  reads 1 after a core reset, since nothing is then in progress. With nothing
  else in progress, a ``hit_sof`` in cycle s that starts a frame makes IDLE
  read 0 from cycle s+2. IDLE reads 1 again from the cycle after the frame's
  last result is on the pins, or, for a frame without results, from cycle w+10,
  where cycle w holds the frame's last word. After a ``hit_sof`` in cycle t that
  aborts a frame finishing with RUN clear, IDLE reads 0 up to cycle t+2 and 1
  from cycle t+4 at the latest, or from cycle t+3 when no mask read was in
  flight.
* STATUS.BIST_BUSY is set from the START write until the last compare of a run.
  It clears IDLE.
* STATUS.BIST_DONE reads the done flag of the BIST controller masked by the
  registered busy flag that STATUS.BIST_BUSY shows. The done flag is set when a
  run ends and cleared when one starts.
* STATUS.BIST_FAIL is the OR of the BIST_RESULT bits.
* DROP_COUNT and ABORT_COUNT are cleared only by a core reset.
* The register block registers the idle state, BIST busy, the drop increments
  and the abort pulse once before use. STATUS.IDLE, STATUS.BIST_BUSY, the access
  checks that depend on them and both counts therefore lag by one core cycle,
  while BIST_FAIL does not. Because BIST_DONE is masked by the registered busy
  flag, STATUS never reads BIST_BUSY and BIST_DONE set together. The first read
  that finds BIST_BUSY clear after a run finds BIST_DONE set, IDLE set, and
  BIST_FAIL and BIST_RESULT final.
* ID reads 0x5A520102 in release 1.2: block code 0x5A52, major release 1 and
  minor release 2. Each of the 16 release bits is a tie cell and a gate of its
  own, so that a later release changes the value in metal alone (see the
  integration notes, section Release changes in metal).

BIST macros
~~~~~~~~~~~

Macro index i is 2q + m for mask table m (0 for A, 1 for B) of pair q, and 8 for
the offset table. It selects the AHB table, the BIST_RESULT bit and the
BIST_ADDR register.

===  ==================  =====  ==========  ===========
i    instance            words  table base  BIST_ADDR_i
===  ==================  =====  ==========  ===========
0    ``u_mask_q0_a``     256    0x2000      0x020
1    ``u_mask_q0_b``     256    0x2400      0x024
2    ``u_mask_q1_a``     256    0x2800      0x028
3    ``u_mask_q1_b``     256    0x2C00      0x02C
4    ``u_mask_q2_a``     256    0x3000      0x030
5    ``u_mask_q2_b``     256    0x3400      0x034
6    ``u_mask_q3_a``     256    0x3800      0x038
7    ``u_mask_q3_b``     256    0x3C00      0x03C
8    ``u_offset_table``  512    0x1000      0x040
===  ==================  =====  ==========  ===========

A run is started by writing 1 to BIST_CTRL.START and ends when STATUS.BIST_DONE
is set. The test and the first failing address rule are given in the
specification, section Memory BIST. A run leaves the tables overwritten, so they
must be loaded again before RUN is set. Software runs it as follows.

1. Clear CTRL.RUN and read STATUS until IDLE is set.
2. Write 1 to BIST_CTRL.START. The write gets ERROR and starts nothing unless
   RUN is clear, IDLE is set and BIST_BUSY is clear.
3. Read STATUS until BIST_DONE is set. BIST_DONE first reads set 30,726 core
   cycles after the start pulse, and register reads get OKAY during the run.
   The cycle that a read samples is given in section Latency.
4. Read BIST_RESULT. For each bit i that is set, BIST_ADDR_i gives the first
   failing address of macro i. A macro whose bit is clear reports address 0.
5. Load all nine tables again before RUN is set.

The results and BIST_DONE are kept until the next START or a core reset.

Outputs in every cycle
----------------------

Every output holds a defined value in every cycle after reset, and the
testbench checks it.

===================  ===================================================================
output               value
===================  ===================================================================
``res_valid``        high only in a cycle that carries a result word
``res_data``         0 while ``res_valid`` is low
``ahb_hreadyout``    high when no transfer is pending, low in wait states and in the
                     first cycle of ERROR
``ahb_hresp``        high only in the two cycles of an ERROR response
``ahb_hrdata``       0 except in the cycle that completes an OKAY read
``scan_out``         0 in the RTL
quad ``res_data``    0 for engine e while ``res_valid[e]`` is low
quad ``scan_out``    0 in the RTL
===================  ===================================================================

In a netlist with stitched chains ``scan_out`` carries the last flop of each
chain, so it is checked only in scan shift there.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or says that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - AHB table access and the trigger's offset and mask reads
     - They do not meet. Table access gets ERROR unless RUN is clear, IDLE is set
       and BIST_BUSY is clear, and in that state the track slots are empty and
       no offset or mask read is issued.
   * - AHB access during a BIST run
     - Table access, BIST start and setting RUN get ERROR and change nothing.
       Register reads get OKAY and return the current values, so BIST_RESULT and
       BIST_ADDR_i show the run so far. A CTRL write that leaves RUN clear gets
       OKAY.
   * - End of a BIST run and a CTRL or BIST_CTRL write
     - The access checks use the same registered busy flag as STATUS.BIST_BUSY.
       A write that the core samples in the cycle in which BIST_BUSY first reads
       clear gets the response for BIST_BUSY clear, as a STATUS read in that
       cycle would show.
   * - BIST results and a new start
     - Results and BIST_DONE are kept until the next START, which clears them,
       or until a core reset.
   * - A write that changes RUN, against ``hit_sof`` or a track
     - RUN changes at a core edge after the transfer starts and before its OKAY.
       A ``hit_sof`` or track on the pins before the transfer starts sees the
       old value, one after the OKAY sees the new value, and for one in between
       the order is free. Either way the frame is taken whole or ignored whole.
   * - RUN set, before a ``hit_sof``
     - That ``hit_sof`` starts a frame without tracks. Tracks from its cycle on
       belong to the next frame.
   * - RUN set, while the words of an ignored frame arrive
     - The rest of that frame is ignored and the next ``hit_sof`` starts a
       frame.
   * - RUN cleared, between frames
     - No later ``hit_sof`` starts a frame. The tracks collected for the next
       frame are dropped and counted.
   * - RUN cleared, while the words of a frame arrive
     - The frame finishes with its tracks and gives its results. The tracks
       collected for the next frame are dropped and counted, and later tracks
       are ignored and not counted.
   * - RUN cleared, after word 15 with results still in the pipeline
     - The results leave as usual.
   * - ``hit_sof`` before word 15 of a frame that finishes after RUN was cleared
     - The frame is aborted and counted, its tracks are dropped and counted, and
       no frame starts.
   * - Track in the cycle of an aborting ``hit_sof``
     - The track belongs to the frame after the one that the aborting
       ``hit_sof`` starts.
   * - Core reset during an AHB transfer
     - A transfer still in its wait states ends with ERROR, and one already in
       its response keeps it. The state it might have changed is reset anyway,
       and the tables are undefined.
   * - Fabric reset during an AHB transfer
     - A write may be done or not done, and no other word or register is
       touched. A read is abandoned. A table access that the core has started
       is finished without an acknowledge, unless the request falls in the
       last two core cycles of the access: the core then still gives a short
       acknowledge, which at the rated clocks drops before a transfer after the
       reset can sample it (specification, section Clocks and resets). A
       transfer right after the reset ends gets wait states until the core has
       dropped the acknowledge of the old handshake, and then its normal
       response.
   * - Both resets together
     - Both effects. After both have ended, a transfer gets ERROR when the
       synchronized core reset flag is still set in one of its wait states, and
       its normal response otherwise.
   * - Counter increment and AHB read of the count
     - The read returns the count held in the core cycle that ends at its
       access edge (section Latency). An increment at that edge shows in the
       next read. Several drops in one cycle are added at once. A track dropped
       on the pins in cycle t because its quadrant is full is in DROP_COUNT from
       cycle t+4, and so are the tracks that an aborting ``hit_sof`` in cycle t
       drops. That abort is in ABORT_COUNT from cycle t+3. The tracks dropped by
       a CTRL write that clears RUN at access edge k, the edge that ends cycle
       k, are in DROP_COUNT from cycle k+4.
   * - Port 1 read of a word that port 0 writes in the same cycle
     - Never issued by the design. AHB writes happen only when no trigger read
       is issued, and BIST issues one operation a cycle, and a read and a write
       are not issued in the same cycle.
   * - Mask store write and match of the previous frame on the same edge
     - The match takes the store contents from before the edge.
   * - ``trk_load`` and ``ring_load`` of a quad in the same cycle
     - The current-track registers take what the next-track registers held
       before the edge, and the next-track registers take the new tracks. The
       top does not issue both in one cycle.
   * - Two AHB transfers
     - One is handled at a time. The next address phase waits while
       ``ahb_hreadyout`` is low, so accesses to one address take effect in
       order.

Changes between releases
------------------------

Release 1.1 is a functional ECO of the release 1.0 layout in the top's register
block. The quads are unchanged.

============================  ============================================  ============================================
item                          release 1.0                                   release 1.1
============================  ============================================  ============================================
STATUS.BIST_DONE              the done flag, unmasked, so a read in the     the done flag masked by the registered busy
                              first cycle after a run could show            flag, so BIST_BUSY and BIST_DONE are never
                              BIST_BUSY and BIST_DONE together              read together
first read with BIST_DONE     30,725 core cycles after the start pulse      30,726 core cycles after the start pulse
offset 0x018                  unmapped, ERROR on read and write             ID, read-only: reads 0x5A520101, and a write
                                                                            gets ERROR
============================  ============================================  ============================================

Release 1.2 has the function of release 1.1, with both levels laid out again.
ID reads 0x5A520102. ``core_clk`` moves from the west edge to the south edge,
and ``scan_clk`` moves along the south edge, so that both stand between the B
mask macros of quads 1 and 2. The other ports keep their edges.
