`timescale 1ns / 1ps

module zrf_quad_scan_tb;

  import zrf_pkg::*;

  `include "zrf_scan_lengths.svh"

  logic                           core_clk;
  logic [QUAD_CHAINS-1:0]         scan_in;
  logic [QUAD_CHAINS-1:0]         scan_out;
  logic [ENGINES-1:0]             res_valid;
  logic [RESULT_BITS*ENGINES-1:0] res_data;

  // scan clock on the quad clock port
  initial begin
    core_clk = 1'b0;
    forever begin
      #20 core_clk = ~core_clk;
    end
  end

  zrf_quad u_quad (
    .core_clk    (core_clk),
    .rst_n       (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ring_load   (1'b0),
    .ring_sl0    ('0),
    .ring_sl1    ('0),
    .ring_sl2    ('0),
    .ring_sl3    ('0),
    .trk_load    (1'b0),
    .trk_valid   ('0),
    .trk_phi     ('0),
    .trk_off     ('0),
    .trk_tag     ('0),
    .mask_valid  (1'b0),
    .mask_engine (1'b0),
    .mask_beat   ('0),
    .mask_data   ('0),
    .res_valid   (res_valid),
    .res_data    (res_data)
  );

  zrf_scan_check #(
    .CHAINS (QUAD_CHAINS),
    .LENGTH (CHAIN_LENGTH)
  ) u_check (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
