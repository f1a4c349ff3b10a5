module zrf_mask_store
  import zrf_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       write,
  input  logic [2:0]                 beat,
  input  logic [BEAT_BITS-1:0]       data,
  output logic [BEATS*BEAT_BITS-1:0] masks
);

  for (genvar b = 0; b < BEATS; b++) begin : g_beat
    logic                 beat_clk;
    logic                 beat_write;
    logic [BEAT_BITS-1:0] beat_q;

    assign beat_write = write && beat == 3'(b);

    zrf_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_write),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_q <= data;
    end

    assign masks[b*BEAT_BITS +: BEAT_BITS] = beat_q;
  end

endmodule
