module zrf_bridge_pairs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import zrf_pkg::*;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] ID = 16'h0018;
  localparam logic [15:0] OFFSET_BASE = 16'h1000;
  localparam logic [2:0] WORD = 3'd2;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam real FAB_PERIOD = 20.0;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_clk = 1'b0;
  logic fab_rst_n = 1'b0;
  logic res_valid;
  logic [RESULT_BITS-1:0] res_data;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = TRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = WORD;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  real period_ns = 9.433;
  real fab_phase_ns = 3.1;
  int pairs = 400;
  int seed = 1;
  int errors = 0;

  zrf_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .hit_sof       (1'b0),
    .hit_data      ('0),
    .trk_valid     (1'b0),
    .trk_data      ('0),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // clocks as the top bench makes them
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = real'(int'(period_ns * 500.0)) / 1000.0;
    forever begin
      #(period_ns - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("fab_phase_ns=%f", fab_phase_ns));
    #(fab_phase_ns);
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  function automatic void fail(input string message);
    $display("ERROR %s", message);
    errors++;
  endfunction

  // The master drives on the falling edge. A transfer's address phase is taken on the
  // first rising edge with hreadyout high, and its data phase ends on the next one.
  task automatic present(input logic write, input logic [15:0] addr);
    ahb_hsel = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_haddr = addr;
  endtask

  task automatic release_bus();
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
  endtask

  task automatic address_taken();
    do @(posedge fab_clk); while (ahb_hreadyout !== 1'b1);
    @(negedge fab_clk);
  endtask

  task automatic data_phase(input logic [31:0] wdata, output logic resp, output logic [31:0] rdata);
    ahb_hwdata = wdata;
    while (ahb_hreadyout !== 1'b1) @(negedge fab_clk);
    resp = ahb_hresp;
    rdata = ahb_hrdata;
  endtask

  // Two transfers, the second taken on the edge that ends the first. With core_reset set,
  // the core reset is asserted in the first transfer's last cycle, after its response is loaded.
  task automatic pair(input logic first_write, input logic [15:0] first_addr, input logic [31:0] first_data,
                      input logic second_write, input logic [15:0] second_addr, input logic [31:0] second_data,
                      input bit core_reset, output logic [1:0] resp, output logic [31:0] second_rdata);
    logic [31:0] rdata;
    logic error;
    present(first_write, first_addr);
    address_taken();
    present(second_write, second_addr);
    data_phase(first_data, error, rdata);
    resp[0] = error;
    if (core_reset) core_rst_n = 1'b0;
    address_taken();
    release_bus();
    data_phase(second_data, error, second_rdata);
    resp[1] = error;
    if (error) @(negedge fab_clk);
    if (core_reset) begin
      #(100.0) core_rst_n = 1'b1;
      repeat (10) @(negedge fab_clk);
    end
  endtask

  initial begin
    logic [1:0] resp;
    logic [31:0] rdata;
    logic [31:0] word;
    logic [15:0] table_addr;
    int choice;
    void'($value$plusargs("pairs=%d", pairs));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // reset
    repeat (5) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (10) @(negedge fab_clk);

    for (int i = 0; i < pairs; i++) begin
      choice = i % 5;
      table_addr = OFFSET_BASE + 16'(4 * (i % 512));
      word = $urandom();
      case (choice)
        0: begin
          pair(1'b0, ID, '0, 1'b1, table_addr, word, 1'b0, resp, rdata);
          if (resp !== 2'b00) fail($sformatf("ID read, table write: responses %b", resp));
        end
        1: begin
          pair(1'b0, STATUS, '0, 1'b0, table_addr, '0, 1'b0, resp, rdata);
          if (resp !== 2'b00) fail($sformatf("STATUS read, table read: responses %b", resp));
        end
        2: begin
          pair(1'b0, ID, '0, 1'b0, ID, '0, 1'b0, resp, rdata);
          if (resp !== 2'b00 || rdata !== 32'h5A520102) fail($sformatf("ID reads: responses %b, %h", resp, rdata));
        end
        3: begin
          pair(1'b0, CTRL, '0, 1'b1, STATUS, 32'h1, 1'b0, resp, rdata);
          if (resp !== 2'b10) fail($sformatf("CTRL read, STATUS write: responses %b", resp));
        end
        default: begin
          pair(1'b0, ID, '0, 1'b0, STATUS, '0, 1'b1, resp, rdata);
          if (resp !== 2'b10) fail($sformatf("ID read, read in core reset: responses %b", resp));
        end
      endcase
      repeat ($urandom_range(12, 8)) @(negedge fab_clk);
    end

    $display("%0d pairs, %0d errors", pairs, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
