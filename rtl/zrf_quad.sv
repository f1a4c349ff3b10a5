module zrf_quad
  import zrf_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [QUAD_CHAINS-1:0]         scan_in,
  output logic [QUAD_CHAINS-1:0]         scan_out,
  input  logic                           ring_load,
  input  logic [SL0_SEGMENTS/2-1:0]      ring_sl0,
  input  logic [SL1_SEGMENTS/2-1:0]      ring_sl1,
  input  logic [SL2_SEGMENTS/2-1:0]      ring_sl2,
  input  logic [SL3_SEGMENTS/2-1:0]      ring_sl3,
  input  logic                           trk_load,
  input  logic [ENGINES-1:0]             trk_valid,
  input  logic [7*ENGINES-1:0]           trk_phi,
  input  logic [32*ENGINES-1:0]          trk_off,
  input  logic [4*ENGINES-1:0]           trk_tag,
  input  logic                           mask_valid,
  input  logic                           mask_engine,
  input  logic [2:0]                     mask_beat,
  input  logic [BEAT_BITS-1:0]           mask_data,
  output logic [ENGINES-1:0]             res_valid,
  output logic [RESULT_BITS*ENGINES-1:0] res_data
);

  logic                      ring_clk;
  logic [FRAME_BITS/2-1:0]   ring;

  logic [ENGINES-1:0]        next_valid;
  logic [7*ENGINES-1:0]      next_phi;
  logic [32*ENGINES-1:0]     next_offsets;
  logic [4*ENGINES-1:0]      next_tag;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // ring register
  zrf_clock_gate u_ring_gate (
    .clk         (core_clk),
    .enable      (ring_load),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring <= {ring_sl3, ring_sl2, ring_sl1, ring_sl0};
  end

  // next-track registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= '0;
    end else if (trk_load) begin
      next_valid <= trk_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (trk_load) begin
      next_phi <= trk_phi;
      next_offsets <= trk_off;
      next_tag <= trk_tag;
    end
  end

  // mask stores and engines
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic                       mask_write;
    logic [BEATS*BEAT_BITS-1:0] masks;

    assign mask_write = mask_valid && mask_engine == 1'(e);

    zrf_mask_store u_mask_store (
      .clk     (core_clk),
      .scan_en (scan_en),
      .write   (mask_write),
      .beat    (mask_beat),
      .data    (mask_data),
      .masks   (masks)
    );

    zrf_engine u_engine (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .ring_load     (ring_load),
      .track_valid   (next_valid[e]),
      .track_phi     (next_phi[7*e +: 7]),
      .track_offsets (next_offsets[32*e +: 32]),
      .track_tag     (next_tag[4*e +: 4]),
      .ring          (ring),
      .masks         (masks),
      .res_valid     (res_valid[e]),
      .res_data      (res_data[RESULT_BITS*e +: RESULT_BITS])
    );
  end

endmodule
