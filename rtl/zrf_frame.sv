module zrf_frame
  import zrf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               hit_sof,
  input  logic [WORD_BITS-1:0]               hit_data,
  input  logic                               run,
  output logic                               intake,
  output logic                               frame_start,
  output logic                               frame_abort,
  output logic [3:0]                         ring_load,
  output logic [3:0][SL0_SEGMENTS/2-1:0]     ring_sl0,
  output logic [3:0][SL1_SEGMENTS/2-1:0]     ring_sl1,
  output logic [3:0][SL2_SEGMENTS/2-1:0]     ring_sl2,
  output logic [3:0][SL3_SEGMENTS/2-1:0]     ring_sl3,
  output logic                               busy
);

  localparam int PIECE_BITS = FRAME_BITS / 8;
  localparam int FLIGHT_STAGES = 6;

  logic [WORD_BITS-1:0]     hit_data_q;
  logic [WORDS-1:0]         word_strobe_q;
  logic [WORDS-1:0]         word_strobe_d;
  logic                     receiving_q;
  logic [3:0]               next_word_q;
  logic                     intake_q;
  logic                     frame_start_q;
  logic                     frame_abort_q;
  logic [3:0]               ring_load_q;
  logic [FLIGHT_STAGES-1:0] flight_q;

  // word decode from the pins
  always_comb begin
    word_strobe_d = '0;
    if (hit_sof) begin
      word_strobe_d[0] = run;
    end else if (receiving_q) begin
      word_strobe_d[next_word_q] = 1'b1;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    hit_data_q <= hit_data;
  end

  // intake and word counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_q      <= 1'b0;
      frame_start_q <= 1'b0;
      frame_abort_q <= 1'b0;
      word_strobe_q <= '0;
      receiving_q   <= 1'b0;
      next_word_q   <= '0;
    end else begin
      intake_q      <= run && (intake_q || hit_sof);
      frame_start_q <= hit_sof && run;
      frame_abort_q <= hit_sof && receiving_q;
      word_strobe_q <= word_strobe_d;
      if (hit_sof) begin
        receiving_q <= run;
        next_word_q <= 4'd1;
      end else if (receiving_q) begin
        receiving_q <= next_word_q != 4'(WORDS - 1);
        next_word_q <= next_word_q + 4'd1;
      end
    end
  end

  // ring load and pipeline occupancy up to result collection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_load_q <= '0;
      flight_q    <= '0;
    end else begin
      ring_load_q <= {4{word_strobe_q[WORDS-1]}};
      flight_q    <= {flight_q[FLIGHT_STAGES-2:0], ring_load_q[0]};
    end
  end

  assign intake      = intake_q;
  assign frame_start = frame_start_q;
  assign frame_abort = frame_abort_q;
  assign ring_load   = ring_load_q;
  assign busy        = receiving_q || (|word_strobe_q) || ring_load_q[0] || (|flight_q);

  // frame register in five spine blocks
  logic [4:0][PIECE_BITS-1:0] upper;
  logic [4:0][PIECE_BITS-1:0] lower;

  for (genvar j = 0; j < 5; j++) begin : g_spine
    zrf_spine_block #(
      .BLOCK (j)
    ) u_spine_block (
      .clk         (clk),
      .scan_en     (scan_en),
      .word_strobe (word_strobe_q),
      .hit_data    (hit_data_q),
      .upper       (upper[j]),
      .lower       (lower[j])
    );
  end

  // half rings in local coordinates
  for (genvar q = 0; q < 4; q++) begin : g_ring
    assign ring_sl0[q] = {lower[q+1][SL1_BASE/8-1:SL0_BASE/8], upper[q+1][SL1_BASE/8-1:SL0_BASE/8],
                          lower[q][SL1_BASE/8-1:SL0_BASE/8], upper[q][SL1_BASE/8-1:SL0_BASE/8]};
    assign ring_sl1[q] = {lower[q+1][SL2_BASE/8-1:SL1_BASE/8], upper[q+1][SL2_BASE/8-1:SL1_BASE/8],
                          lower[q][SL2_BASE/8-1:SL1_BASE/8], upper[q][SL2_BASE/8-1:SL1_BASE/8]};
    assign ring_sl2[q] = {lower[q+1][SL3_BASE/8-1:SL2_BASE/8], upper[q+1][SL3_BASE/8-1:SL2_BASE/8],
                          lower[q][SL3_BASE/8-1:SL2_BASE/8], upper[q][SL3_BASE/8-1:SL2_BASE/8]};
    assign ring_sl3[q] = {lower[q+1][PIECE_BITS-1:SL3_BASE/8], upper[q+1][PIECE_BITS-1:SL3_BASE/8],
                          lower[q][PIECE_BITS-1:SL3_BASE/8], upper[q][PIECE_BITS-1:SL3_BASE/8]};
  end

endmodule
