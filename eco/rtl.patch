diff --git a/design.json b/design.json
index e6a076a..95f12eb 100644
--- a/design.json
+++ b/design.json
@@ -17,6 +17,7 @@
     "rtl/zrf_mask_seq.sv",
     "rtl/zrf_result_merge.sv",
     "rtl/zrf_ahb.sv",
+    "rtl/zrf_release_bit.sv",
     "rtl/zrf_regs.sv",
     "rtl/zrf_bist.sv",
     "rtl/zrf_bist_collar.sv",
diff --git a/rtl/zrf_regs.sv b/rtl/zrf_regs.sv
index 77bb778..570ca12 100644
--- a/rtl/zrf_regs.sv
+++ b/rtl/zrf_regs.sv
@@ -46,14 +46,20 @@ module zrf_regs (
   localparam logic [9:0] ABORT_COUNT = 10'h003;
   localparam logic [9:0] BIST_CTRL   = 10'h004;
   localparam logic [9:0] BIST_RESULT = 10'h005;
+  localparam logic [9:0] ID          = 10'h006;
   localparam logic [9:0] BIST_ADDR_0 = 10'h008;
 
+  // ID register: block code, major and minor release
+  localparam logic [15:0] BLOCK_CODE = 16'h5A52;
+  localparam logic [15:0] RELEASE    = 16'h0101;
+
   state_t      state_q;
   state_t      state_next;
   logic        req_sync;
   logic        accept;
   logic        status_idle_q;
   logic        bist_busy_q;
+  logic        bist_done_read;
   logic        table_allowed;
   logic        register_space;
   logic        offset_space;
@@ -67,6 +73,9 @@ module zrf_regs (
   logic        set_refused;
   logic [31:0] register_value;
   logic        register_ok;
+  logic        release_select;
+  logic [31:0] response_data;
+  logic [15:0] release_data;
   logic        table_ok;
   logic        table_start;
   logic        register_finish;
@@ -102,6 +111,10 @@ module zrf_regs (
 
   assign table_allowed = !run && status_idle_q;
 
+  // DONE reads masked by the registered busy flag, so that STATUS never shows
+  // BUSY and DONE together and DONE reads set with BUSY first clear.
+  assign bist_done_read = bist_done && !bist_busy_q;
+
   // address map
   assign register_space = bridge_addr[15:12] == 4'h0;
   assign offset_space = bridge_addr[15:11] == 5'b00010;
@@ -144,7 +157,7 @@ module zrf_regs (
         register_value[0] = run;
       end
       STATUS: begin
-        register_value[3:0] = {|bist_fail, bist_done, bist_busy_q, status_idle_q};
+        register_value[3:0] = {|bist_fail, bist_done_read, bist_busy_q, status_idle_q};
       end
       DROP_COUNT: begin
         register_value[15:0] = drop_count_q;
@@ -159,6 +172,9 @@ module zrf_regs (
       BIST_RESULT: begin
         register_value[8:0] = bist_fail;
       end
+      ID: begin
+        register_value[31:16] = BLOCK_CODE;
+      end
       default: begin
         register_found = 1'b0;
         for (int i = 0; i < 9; i++) begin
@@ -225,13 +241,31 @@ module zrf_regs (
   end
 
   // response to the fabric
-  always_ff @(posedge clk) begin
+  always_comb begin
     if (register_finish) begin
-      bridge_rdata <= (register_ok && !bridge_write) ? register_value : 32'h0;
-      bridge_error <= !register_ok;
-    end else if (table_finish) begin
-      bridge_rdata <= table_write ? 32'h0 : (table_sel[3] ? off_capture0 : mask_table_rdata);
-      bridge_error <= 1'b0;
+      response_data = (register_ok && !bridge_write) ? register_value : 32'h0;
+    end else begin
+      response_data = table_write ? 32'h0 : (table_sel[3] ? off_capture0 : mask_table_rdata);
+    end
+  end
+
+  // release bits of the ID register, each a kept tie cell and gate
+  assign release_select = register_finish && register_ok && !bridge_write && register_index == ID;
+
+  for (genvar i = 0; i < 16; i++) begin : g_release
+    zrf_release_bit #(
+      .VALUE (RELEASE[i])
+    ) u_bit (
+      .select   (release_select),
+      .data_in  (response_data[i]),
+      .data_out (release_data[i])
+    );
+  end
+
+  always_ff @(posedge clk) begin
+    if (register_finish || table_finish) begin
+      bridge_rdata <= {response_data[31:16], release_data};
+      bridge_error <= register_finish && !register_ok;
     end
   end
 
diff --git a/rtl/zrf_release_bit.sv b/rtl/zrf_release_bit.sv
new file mode 100644
index 0000000..07961a6
--- /dev/null
+++ b/rtl/zrf_release_bit.sv
@@ -0,0 +1,28 @@
+module zrf_release_bit #(
+  parameter bit VALUE = 1'b0
+) (
+  input  logic select,
+  input  logic data_in,
+  output logic data_out
+);
+
+  logic high;
+  logic low;
+
+  // The bit is the tie output that the gate takes. Both cells are kept, so
+  // that a later release changes the bit by moving that one connection.
+  (* dont_touch = "true" *)
+  sky130_fd_sc_hd__conb_1 u_tie (
+    .HI (high),
+    .LO (low)
+  );
+
+  (* dont_touch = "true" *)
+  sky130_fd_sc_hd__a21o_1 u_gate (
+    .A1 (select),
+    .A2 (VALUE ? high : low),
+    .B1 (data_in),
+    .X  (data_out)
+  );
+
+endmodule
