`timescale 1ns / 1ps

module zrf_top_scan_tb;

  import zrf_pkg::*;

  `include "zrf_scan_lengths.svh"

  logic                   core_clk;
  logic                   fab_clk;
  logic                   scan_clk;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   res_valid;
  logic [RESULT_BITS-1:0] res_data;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;

  // The functional clocks keep running, so that a clock mux that fails to
  // select scan_clk in test_mode corrupts the shift.
  initial begin
    core_clk = 1'b0;
    forever begin
      #4.717 core_clk = ~core_clk;
    end
  end

  initial begin
    fab_clk = 1'b0;
    forever begin
      #10 fab_clk = ~fab_clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #20 scan_clk = ~scan_clk;
    end
  end

  zrf_top u_top (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b1),
    .hit_sof       (1'b0),
    .hit_data      ('0),
    .trk_valid     (1'b0),
    .trk_data      ('0),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_clk      (scan_clk),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  zrf_scan_check #(
    .CHAINS (SCAN_CHAINS),
    .LENGTH (CHAIN_LENGTH)
  ) u_check (
    .clk      (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
