--- a/tb/zrf_tb.sv
+++ b/tb/zrf_tb.sv
@@ -15,6 +15,7 @@
   localparam logic [15:0] ABORT_COUNT = 16'h000C;
   localparam logic [15:0] BIST_CTRL = 16'h0010;
   localparam logic [15:0] BIST_RESULT = 16'h0014;
+  localparam logic [15:0] ID = 16'h0018;
   localparam logic [15:0] BIST_ADDR = 16'h0020;
   localparam logic [15:0] OFFSET_BASE = 16'h1000;
   localparam logic [15:0] MASK_BASE = 16'h2000;
@@ -99,6 +100,8 @@
 
   // run settings
   string test_name = "workload";
+  // the release that ID reads, 1.1 unless +id=HEX names another (a change of the release in metal)
+  logic [31:0] id_value = 32'h5A520101;
   int seed = 1;
   real period_ns = 9.433;
   real fab_phase_ns = 0.0;
@@ -162,11 +165,12 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
+    void'($value$plusargs("id=%h", id_value));
     random_state = u64_t'(text_hash(test_name)) * 64'd2654435761 + u64_t'(seed) * 64'd40503 + 64'd12345;
     repeat (4) void'(random64());
     fab_phase_ns = real'((text_hash(test_name) * 7 + seed * 5813) % 19000) / 1000.0 + 0.5;
     case (test_name)
-      "bist_clean": watchdog_ns = 420000.0;
+      "bist_clean": watchdog_ns = 1100000.0;
       "bist_faults": watchdog_ns = 800000.0;
       "tables": watchdog_ns = 2500000.0;
       default: watchdog_ns = 150000.0;
@@ -326,7 +330,10 @@
   realtime fab_rise_time = -1.0;
   realtime fab_fall_time = -1.0;
 
+  realtime core_rise_first = -1.0;
+
   always @(posedge core_clk) core_rise_time = $realtime;
+  always @(posedge core_clk) if (core_rise_first < 0.0) core_rise_first = $realtime;
   always @(posedge fab_clk) fab_rise_time = $realtime;
   always @(negedge fab_clk) fab_fall_time = $realtime;
 
@@ -726,7 +733,7 @@
   endfunction
 
   task automatic timed_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
-                              input realtime when, output ahb_response_t response);
+                              input realtime when, output ahb_response_t response, input string what = "");
     ahb_request_t requests[$];
     int ids[$];
     requests.push_back(register_request(write, addr, wdata));
@@ -735,7 +742,10 @@
     if (response.presented_time - when > 0.01 || when - response.presented_time > 0.01) begin
       fail($sformatf("bench: access presented at %t, planned at %t", response.presented_time, when));
     end
-    if (response.status != OKAY) fail($sformatf("timed access to %h got %s", addr, status_name(response.status)));
+    if (response.status != OKAY) begin
+      fail($sformatf("%s got %s", (what == "") ? $sformatf("timed access to %h", addr) : what,
+                     status_name(response.status)));
+    end
   endtask
 
   task automatic check_counts(input string where);
@@ -1232,6 +1242,7 @@
     frame_t bits;
     int quad;
     int other;
+    expect_register(ID, id_value, "ID after reset");
     generate_tables(0);
 
     // DR-1 class change in engine 0 of quad 0
@@ -1700,65 +1711,118 @@
     tables_valid = 1'b0;
   endtask
 
-  task automatic bist_start_timed(output realtime presented);
+  // A request presented on a falling fabric edge is launched to the core by the rising edge 50 ns later, and
+  // the core takes it a fixed number of core edges after the first one that follows. Two accesses thus act as
+  // many core edges apart as lie between their launches, and an access samples the cycle before its edge.
+  // The 50 ns were found in simulation, from the start phases at which a read near the end of a run lands one
+  // cycle later. Launches are kept 0.2 ns or more from a core edge, where the order of coincident edges decides.
+  localparam real BRIDGE_LAUNCH = 50.0;
+  localparam longint EDGE_MARGIN_PS = 200;
+
+  function automatic longint picoseconds(input real value);
+    return longint'($floor(value * 1000.0 + 0.5));
+  endfunction
+
+  function automatic longint launch_offset(input realtime when);
+    return picoseconds(when + BRIDGE_LAUNCH) - picoseconds(core_rise_first);
+  endfunction
+
+  function automatic bit launch_clear(input realtime when);
+    longint phase;
+    phase = launch_offset(when) % picoseconds(period_ns);
+    return phase >= EDGE_MARGIN_PS && phase <= picoseconds(period_ns) - EDGE_MARGIN_PS;
+  endfunction
+
+  // cycle of a run, counted from the cycle of its start pulse, that an access presented at 'when' samples
+  function automatic longint run_cycle(input realtime start, input realtime when);
+    return (launch_offset(when) / picoseconds(period_ns)) - (launch_offset(start) / picoseconds(period_ns)) - 1;
+  endfunction
+
+  // fabric periods after the START at which an access samples cycle n, or 0 when no clear edge does
+  function automatic longint steps_to_cycle(input realtime start, input longint n);
+    longint steps;
+    steps = longint'($floor(n * period_ns / FAB_PERIOD)) - 1;
+    repeat (4) begin
+      if (run_cycle(start, start + steps * FAB_PERIOD) == n && launch_clear(start + steps * FAB_PERIOD)) return steps;
+      steps++;
+    end
+    return 0;
+  endfunction
+
+  // the START goes out on the first free edge from which an access can sample cycle 'target' of the run
+  task automatic bist_start_timed(input longint target, output realtime presented, output longint steps);
     ahb_response_t response;
-    timed_access(1'b1, BIST_CTRL, 32'h1, idle_bridge_edge(2), response);
+    realtime when;
+    int tries;
+    when = idle_bridge_edge(2);
+    tries = 0;
+    while ((!launch_clear(when) || steps_to_cycle(when, target) == 0) && tries < 20) begin
+      when += FAB_PERIOD;
+      tries++;
+    end
+    steps = steps_to_cycle(when, target);
+    if (steps == 0) fail($sformatf("bench: no START edge reaches cycle %0d of the run", target));
+    timed_access(1'b1, BIST_CTRL, 32'h1, when, response);
     tables_valid = 1'b0;
     presented = response.presented_time;
   endtask
 
   // STATUS in cycle n of a run, counted from the cycle of the start pulse. The run is busy in cycles 1 to
-  // 30,724, BIST_BUSY and IDLE follow one cycle late and BIST_DONE follows at once.
+  // 30,724 and BIST_BUSY and IDLE follow one cycle late. BIST_DONE is masked while BIST_BUSY reads set, so
+  // it first reads set in cycle 30,726, together with IDLE.
+  localparam longint BIST_LAST_BUSY = BIST_OPERATIONS + 5;
+
   function automatic logic [31:0] bist_status(input longint n);
-    if (n <= BIST_OPERATIONS + 4) return BIST_BUSY;
-    if (n == BIST_OPERATIONS + 5) return BIST_BUSY | BIST_DONE;
+    if (n <= BIST_LAST_BUSY) return BIST_BUSY;
     return IDLE | BIST_DONE;
   endfunction
 
-  // A read presented 'steps' fabric periods after the START acts that many periods of core edges later, to
-  // within one edge, so it samples one of two known cycles.
   task automatic bist_status_at(input realtime start_presented, input longint steps, input logic [31:0] fail_bit);
     ahb_response_t response;
-    longint first;
-    logic [31:0] early;
-    logic [31:0] late;
-    first = longint'($floor(steps * FAB_PERIOD / period_ns)) - 1;
-    early = bist_status(first) | fail_bit;
-    late = bist_status(first + 1) | fail_bit;
+    longint cycle;
+    logic [31:0] expected;
+    cycle = run_cycle(start_presented, start_presented + steps * FAB_PERIOD);
+    expected = bist_status(cycle) | fail_bit;
     timed_access(1'b0, STATUS, '0, start_presented + steps * FAB_PERIOD, response);
-    if (response.rdata !== early && response.rdata !== late) begin
-      fail($sformatf("STATUS %h in cycle %0d or %0d of a BIST run, expected %h or %h", response.rdata, first,
-                     first + 1, early, late));
+    $display("STATUS %h in cycle %0d of a BIST run", response.rdata, cycle);
+    if (response.rdata !== expected) begin
+      fail($sformatf("STATUS %h in cycle %0d of a BIST run, expected %h", response.rdata, cycle, expected));
     end
   endtask
 
-  // the fabric edge whose read samples the last busy cycle, or the first cycle after the run
-  function automatic longint bist_end_steps(input bit last_busy);
-    if (last_busy) return longint'($floor((BIST_OPERATIONS + 5) * period_ns / FAB_PERIOD));
-    return longint'($ceil((BIST_OPERATIONS + 6) * period_ns / FAB_PERIOD));
-  endfunction
+  // a register write in the cycle of the run in which BIST_BUSY first reads clear
+  task automatic bist_write_at(input realtime start_presented, input longint steps, input logic [15:0] addr,
+                               input logic [31:0] data);
+    ahb_response_t response;
+    longint cycle;
+    cycle = run_cycle(start_presented, start_presented + steps * FAB_PERIOD);
+    if (cycle != BIST_LAST_BUSY + 1) fail($sformatf("bench: write placed in cycle %0d of the run", cycle));
+    timed_access(1'b1, addr, data, start_presented + steps * FAB_PERIOD, response,
+                 $sformatf("write of %h to %h in cycle %0d of a BIST run", data, addr, cycle));
+    $display("write of %h to %h in cycle %0d of a BIST run: %s", data, addr, cycle, status_name(response.status));
+  endtask
 
-  task automatic bist_wait(input realtime started, input int polls_from, input realtime start_presented = -1.0,
-                           input longint steps = 0, input logic [31:0] fail_bit = '0);
+  // polls stop well before an access planned at the end of the run
+  task automatic bist_poll(input realtime started, input int polls_from, input realtime planned_time,
+                           input logic [31:0] fail_bit);
     logic [31:0] status;
     int cycles;
     int next;
     int planned;
-
-    // polls stop well before a read planned at the end of the run
-    if (steps > 0) begin
-      planned = int'((start_presented + steps * FAB_PERIOD - started) / period_ns);
-      forever begin
-        cycles = int'(($realtime - started) / period_ns);
-        next = (cycles < polls_from) ? polls_from : cycles + 100;
-        if (next > planned - 60) break;
-        core_cycles(next - cycles);
-        read_register(STATUS, status);
-        if (status !== (BIST_BUSY | fail_bit) && status !== BIST_BUSY) fail($sformatf("STATUS %h during BIST", status));
-      end
-      bist_status_at(start_presented, steps, fail_bit);
+    planned = int'((planned_time - started) / period_ns);
+    forever begin
+      cycles = int'(($realtime - started) / period_ns);
+      next = (cycles < polls_from) ? polls_from : cycles + 100;
+      if (next > planned - 60) break;
+      core_cycles(next - cycles);
+      read_register(STATUS, status);
+      if (status !== (BIST_BUSY | fail_bit) && status !== BIST_BUSY) fail($sformatf("STATUS %h during BIST", status));
     end
+  endtask
 
+  task automatic bist_wait(input realtime started, input int polls_from);
+    logic [31:0] status;
+    int cycles;
     status = BIST_BUSY;
     while (status & BIST_BUSY) begin
       cycles = int'(($realtime - started) / period_ns);
@@ -1777,10 +1841,11 @@
   task automatic test_bist_clean();
     realtime started;
     realtime presented;
+    longint steps;
     logic [31:0] data;
     expect_register(STATUS, IDLE, "STATUS before BIST");
     started = $realtime;
-    bist_start_timed(presented);
+    bist_start_timed(BIST_LAST_BUSY, presented, steps);
     expect_register(STATUS, BIST_BUSY, "STATUS when BIST starts");
     core_cycles(5000);
 
@@ -1792,8 +1857,13 @@
     expect_error(1'b1, CTRL, WORD, 32'h1, "setting RUN during BIST");
     expect_register(CTRL, 32'h0, "CTRL during BIST");
     expect_register(STATUS, BIST_BUSY, "STATUS during BIST");
+    expect_register(ID, id_value, "ID during BIST");
     write_register(CTRL, 32'h0);
-    bist_wait(started, BIST_OPERATIONS - 200, presented, bist_end_steps(1'b1));
+
+    // the last cycle of BIST_BUSY shows no BIST_DONE
+    bist_poll(started, BIST_OPERATIONS - 200, presented + steps * FAB_PERIOD, '0);
+    bist_status_at(presented, steps, '0);
+    bist_wait(started, BIST_OPERATIONS - 200);
     expect_register(STATUS, IDLE | BIST_DONE, "STATUS after BIST");
     expect_register(BIST_RESULT, 32'h0, "BIST_RESULT on clean macros");
     for (int i = 0; i < 9; i++) expect_register(BIST_ADDR + 16'(4 * i), 32'h0, $sformatf("BIST_ADDR_%0d", i));
@@ -1809,9 +1879,24 @@
     set_run(1'b0);
     expect_register(BIST_RESULT, 32'h0, "BIST_RESULT after frames");
 
-    // a new run clears BIST_DONE
-    bist_start();
+    // RUN set in the first cycle with BIST_BUSY clear
+    started = $realtime;
+    bist_start_timed(BIST_LAST_BUSY + 1, presented, steps);
     expect_register(STATUS, BIST_BUSY, "STATUS when BIST starts again");
+    bist_poll(started, BIST_OPERATIONS - 200, presented + steps * FAB_PERIOD, '0);
+    bist_write_at(presented, steps, CTRL, 32'h1);
+    model.set_run(1'b1);
+    expect_register(CTRL, 32'h1, "CTRL set at the end of BIST");
+    expect_register(STATUS, IDLE | BIST_DONE, "STATUS with RUN set after BIST");
+    set_run(1'b0);
+
+    // a START in that cycle begins a new run, which clears BIST_DONE
+    started = $realtime;
+    bist_start_timed(BIST_LAST_BUSY + 1, presented, steps);
+    bist_poll(started, BIST_OPERATIONS - 200, presented + steps * FAB_PERIOD, '0);
+    bist_write_at(presented, steps, BIST_CTRL, 32'h1);
+    expect_register(STATUS, BIST_BUSY, "STATUS when BIST starts at the end of a run");
+    expect_register(BIST_RESULT, 32'h0, "BIST_RESULT when BIST starts at the end of a run");
   endtask
 
   function automatic zrf_sram_fault_pkg::fault_t fault(input int macro, input zrf_sram_fault_pkg::fault_kind_t kind,
@@ -1832,21 +1917,26 @@
   endfunction
 
   // one March run, each macro checked against the first failing address of the model
-  task automatic bist_fault_run(input logic [8:0] planned);
+  task automatic bist_fault_run(input logic [8:0] planned, input longint end_cycle);
     realtime started;
     realtime presented;
+    longint steps;
+    logic [31:0] fail_bit;
     logic [31:0] fail_bits;
     logic [31:0] data;
     int first_up;
     int first_down;
     int address;
     started = $realtime;
-    bist_start_timed(presented);
+    bist_start_timed(end_cycle, presented, steps);
 
     // the start clears the results of a run before, and M0 has no read
     expect_register(STATUS, BIST_BUSY, "STATUS when BIST starts");
     expect_register(BIST_RESULT, 32'h0, "BIST_RESULT when BIST starts");
-    bist_wait(started, BIST_OPERATIONS - 200, presented, bist_end_steps(1'b0), (planned != '0) ? BIST_FAIL : '0);
+    fail_bit = (planned != '0) ? BIST_FAIL : '0;
+    bist_poll(started, BIST_OPERATIONS - 200, presented + steps * FAB_PERIOD, fail_bit);
+    bist_status_at(presented, steps, fail_bit);
+    bist_wait(started, BIST_OPERATIONS - 200);
     fail_bits = '0;
     for (int i = 0; i < 9; i++) begin
       first_down = model.march_first_fail(i, 1'b1);
@@ -1896,7 +1986,7 @@
     // In macros 0 and 7 the last failing read is at another address than the first one.
     zrf_sram_fault_pkg::add_fault(fault(0, zrf_sram_fault_pkg::STUCK_AT, 220, 0, 1'b0));
     zrf_sram_fault_pkg::add_fault(fault(7, zrf_sram_fault_pkg::STUCK_AT, 200 + spread, 0, 1'b0));
-    bist_fault_run(9'b1_1111_1001);
+    bist_fault_run(9'b1_1111_1001, BIST_LAST_BUSY);
 
     // the other two macros and new places. In macro 1 the lower word fails only in M2, after the upper one
     // has failed in M1, and macro 4 fails at address 0.
@@ -1911,7 +2001,7 @@
     zrf_sram_fault_pkg::add_fault(fault(8, zrf_sram_fault_pkg::STUCK_AT, 511, 15, 1'b0));
     zrf_sram_fault_pkg::add_fault(fault(8, zrf_sram_fault_pkg::IDEMPOTENT_COUPLING, 300 + spread, 1, 1'b1,
                                         256 + spread, 0, 1'b1));
-    bist_fault_run(9'b1_0001_0110);
+    bist_fault_run(9'b1_0001_0110, BIST_LAST_BUSY + 1);
 
     // a core reset in the middle of a run clears the BIST state and the results so far
     for (int i = 0; i < 9; i++) begin
@@ -1943,6 +2033,7 @@
     first_access_after_core_reset("core reset during BIST");
     expect_register(STATUS, IDLE, "STATUS after a core reset during BIST");
     expect_register(BIST_RESULT, 32'h0, "BIST_RESULT after a core reset during BIST");
+    expect_register(ID, id_value, "ID after a core reset during BIST");
     for (int i = 0; i < 9; i++) begin
       expect_register(BIST_ADDR + 16'(4 * i), 32'h0, $sformatf("BIST_ADDR_%0d after a core reset", i));
     end
@@ -2109,6 +2200,7 @@
     ahb_wait(id, response);
     if (response.status != ERROR) fail($sformatf("read in flight at a core reset ended %s", status_name(response.status)));
     first_access_after_core_reset("core reset in traffic");
+    expect_register(ID, id_value, "ID after a core reset");
     core_cycles(40);
     check_cleared_state("after a core reset in traffic");
     stop_traffic();
@@ -2714,8 +2806,12 @@
     for (int i = 0; i < 9; i++) expect_register(BIST_ADDR + 16'(4 * i), 32'h0, "BIST_ADDR");
     expect_register(BIST_CTRL, 32'h0, "BIST_CTRL");
     expect_register(BIST_RESULT, 32'h0, "BIST_RESULT");
-    expect_error(1'b0, 16'h0018, WORD, '0, "unmapped register");
-    expect_error(1'b1, 16'h0018, WORD, 32'h1, "unmapped register");
+    expect_register(ID, id_value, "ID");
+    expect_error(1'b1, ID, WORD, 32'h0, "write to ID");
+    expect_error(1'b1, ID, WORD, ~id_value, "write to ID");
+    expect_error(1'b0, ID, BYTE, '0, "byte read of ID");
+    expect_error(1'b0, ID + 16'd2, HALF, '0, "halfword read of ID");
+    expect_register(ID, id_value, "ID after refused writes");
     expect_error(1'b1, 16'h001C, WORD, 32'h1, "unmapped register");
     expect_error(1'b0, 16'h0044, WORD, '0, "register past BIST_ADDR_8");
     expect_error(1'b1, 16'h0050, WORD, 32'h1, "unmapped register");
@@ -2787,7 +2883,7 @@
     ids.delete();
     ids.push_back(ahb_submit(1'b1, table_address(4, 20), WORD, 32'h11112222, TRANS_NONSEQ));
     ids.push_back(ahb_submit(1'b1, table_address(4, 21), WORD, 32'h33334444, TRANS_SEQ, 1'b1, 1'b1));
-    ids.push_back(ahb_submit(1'b1, 16'h0018, WORD, 32'h1, TRANS_NONSEQ, 1'b1, 1'b1));
+    ids.push_back(ahb_submit(1'b1, ID, WORD, 32'h1, TRANS_NONSEQ, 1'b1, 1'b1));
     ids.push_back(ahb_submit(1'b0, table_address(4, 20), WORD, '0, TRANS_NONSEQ, 1'b1, 1'b1));
     ids.push_back(ahb_submit(1'b0, table_address(4, 21), WORD, '0, TRANS_SEQ, 1'b1, 1'b1));
     ids.push_back(ahb_submit(1'b0, 16'h0003, WORD, '0, TRANS_NONSEQ, 1'b1, 1'b1));
@@ -2802,7 +2898,7 @@
       model.mask_table[4][20] = 32'h11112222;
       model.mask_table[4][21] = 32'h33334444;
     end
-    if (responses[2].status != ERROR) fail("unmapped write inside a burst");
+    if (responses[2].status != ERROR) fail("ID write inside a burst");
     if (responses[3].status != OKAY || responses[3].rdata !== 32'h11112222) fail("burst read after an ERROR");
     if (responses[4].status != OKAY || responses[4].rdata !== 32'h33334444) fail("SEQ read");
     if (responses[5].status != ERROR) fail("misaligned read inside a burst");
