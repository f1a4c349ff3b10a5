`timescale 1ns / 1ps

module zrf_reset_xcheck_tb;

  import zrf_pkg::*;

  localparam real CORE_PERIOD = 9.433;
  localparam real FAB_PERIOD = 20.0;
  localparam real FAB_PHASE = 3.7;
  localparam real CORE_RESET_LENGTH = 3 * FAB_PERIOD;
  localparam int CHECK_CYCLES = 400;

  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b1;
  logic                   fab_clk = 1'b0;
  logic                   fab_rst_n = 1'b1;
  logic                   hit_sof = 1'b0;
  logic [WORD_BITS-1:0]   hit_data = '0;
  logic                   trk_valid = 1'b0;
  logic [TRACK_BITS-1:0]  trk_data = '0;
  logic                   res_valid;
  logic [RESULT_BITS-1:0] res_data;
  logic                   ahb_hsel = 1'b0;
  logic [15:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = 2'b00;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = 3'b010;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hready = 1'b1;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;
  logic                   scan_clk = 1'b0;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  bit netlist;
  bit checking;
  bit unknown_before_reset;
  int failures;
  int core_samples;
  int fab_samples;

  zrf_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .hit_sof       (hit_sof),
    .hit_data      (hit_data),
    .trk_valid     (trk_valid),
    .trk_data      (trk_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #(FAB_PHASE);
    forever #(FAB_PERIOD / 2) fab_clk = !fab_clk;
  end

  // Each unknown signal is reported once, at its first unknown sample.
  bit reported [string];

  function automatic string binary(input logic [63:0] value, input int width);
    string text;
    text = "";
    for (int i = width - 1; i >= 0; i--) begin
      text = {text, $sformatf("%b", value[i])};
    end
    return text;
  endfunction

  task automatic expect_known(input string name, input logic [63:0] value, input int width);
    logic [63:0] bits;
    bits = value & ((64'd1 << width) - 64'd1);
    if (checking && $isunknown(bits) && !reported.exists(name)) begin
      reported[name] = 1'b1;
      failures++;
      $error("%s is unknown at %0.3f ns: %s", name, $realtime, binary(bits, width));
    end
  endtask

  task automatic expect_zero(input string name, input logic [63:0] value, input int width);
    logic [63:0] bits;
    bits = value & ((64'd1 << width) - 64'd1);
    if (checking && bits !== '0 && !reported.exists(name)) begin
      reported[name] = 1'b1;
      failures++;
      $error("%s is not 0 at %0.3f ns: %s", name, $realtime, binary(bits, width));
    end
  endtask

  // core domain outputs, sampled mid-cycle
  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      expect_known("res_valid", 64'(res_valid), 1);
      expect_known("res_data", 64'(res_data), RESULT_BITS);
      expect_known("u_quad0.res_valid", 64'(dut.u_quad0.res_valid), ENGINES);
      expect_known("u_quad1.res_valid", 64'(dut.u_quad1.res_valid), ENGINES);
      expect_known("u_quad2.res_valid", 64'(dut.u_quad2.res_valid), ENGINES);
      expect_known("u_quad3.res_valid", 64'(dut.u_quad3.res_valid), ENGINES);
      expect_known("scan_out", 64'(scan_out), SCAN_CHAINS);
      if (!netlist) begin
        expect_zero("scan_out", 64'(scan_out), SCAN_CHAINS);
      end
    end
  end

  // fabric domain outputs
  always @(negedge fab_clk) begin
    if (checking) begin
      fab_samples++;
      expect_known("ahb_hreadyout", 64'(ahb_hreadyout), 1);
      expect_known("ahb_hresp", 64'(ahb_hresp), 1);
      expect_known("ahb_hrdata", 64'(ahb_hrdata), 32);
    end
  end

  // resets at their minimum length, then idle inputs
  initial begin
    netlist = $test$plusargs("netlist");

    repeat (4) @(posedge fab_clk);
    #1.3;

    // A run that starts from known values would show nothing.
    unknown_before_reset = $isunknown({res_valid, ahb_hreadyout, ahb_hresp});
    if (!unknown_before_reset) begin
      $error("the outputs were known before reset, so the run did not start from X");
      failures++;
    end
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;

    // The fabric reset is released synchronously, one period after it was asserted.
    #(FAB_PERIOD);
    fab_rst_n = 1'b1;
    #(CORE_RESET_LENGTH - FAB_PERIOD);
    core_rst_n = 1'b1;

    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    #1;

    if (core_samples == 0 || fab_samples == 0) begin
      $error("no samples were taken");
      failures++;
    end
    $display("sampled %0d core and %0d fabric cycles after reset, %0d unknown outputs", core_samples, fab_samples,
      failures);
    if (failures == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end

endmodule
