module zrf_spine_block
  import zrf_pkg::*;
#(
  parameter int BLOCK = 0
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic [WORDS-1:0]        word_strobe,
  input  logic [WORD_BITS-1:0]    hit_data,
  output logic [FRAME_BITS/8-1:0] upper,
  output logic [FRAME_BITS/8-1:0] lower
);

  // a piece is one eighth of every ring, so superlayer s starts at bit ring_start(s)/8
  localparam int PIECE_BITS = FRAME_BITS / 8;
  localparam int UPPER_EIGHTH = 2 * ((BLOCK + 3) % 4) + 1;
  localparam int LOWER_EIGHTH = 2 * (BLOCK % 4);

  function automatic int ring_start(input int sl);
    int start;
    start = 0;
    for (int s = 0; s < sl; s++) begin
      start += segments(s);
    end
    return start;
  endfunction

  function automatic int frame_bit(input int eighth, input int piece_bit);
    int sl;
    sl = 0;
    for (int s = 1; s < 4; s++) begin
      if (piece_bit >= ring_start(s) / 8) begin
        sl = s;
      end
    end
    return ring_start(sl) + eighth * segments(sl) / 8 + piece_bit - ring_start(sl) / 8;
  endfunction

  function automatic bit word_used(input int word);
    bit used;
    used = 1'b0;
    for (int b = 0; b < PIECE_BITS; b++) begin
      if (frame_bit(UPPER_EIGHTH, b) / WORD_BITS == word) begin
        used = 1'b1;
      end
      if (frame_bit(LOWER_EIGHTH, b) / WORD_BITS == word) begin
        used = 1'b1;
      end
    end
    return used;
  endfunction

  // one gated clock for each word that lands in this block
  logic [WORDS-1:0] word_clk;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    if (word_used(w)) begin : g_gate
      zrf_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_strobe[w]),
        .test_enable (scan_en),
        .gated_clk   (word_clk[w])
      );
    end
  end

  // word slots
  for (genvar b = 0; b < PIECE_BITS; b++) begin : g_bit
    localparam int UPPER_BIT = frame_bit(UPPER_EIGHTH, b);
    localparam int LOWER_BIT = frame_bit(LOWER_EIGHTH, b);

    logic upper_q;
    logic lower_q;

    always_ff @(posedge word_clk[UPPER_BIT / WORD_BITS]) begin
      upper_q <= hit_data[UPPER_BIT % WORD_BITS];
    end

    always_ff @(posedge word_clk[LOWER_BIT / WORD_BITS]) begin
      lower_q <= hit_data[LOWER_BIT % WORD_BITS];
    end

    assign upper[b] = upper_q;
    assign lower[b] = lower_q;
  end

endmodule
