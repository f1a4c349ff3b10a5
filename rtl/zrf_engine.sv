module zrf_engine
  import zrf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       ring_load,
  input  logic                       track_valid,
  input  logic [6:0]                 track_phi,
  input  logic [31:0]                track_offsets,
  input  logic [3:0]                 track_tag,
  input  logic [FRAME_BITS/2-1:0]    ring,
  input  logic [BEATS*BEAT_BITS-1:0] masks,
  output logic                       res_valid,
  output logic [RESULT_BITS-1:0]     res_data
);

  localparam int SUPERLAYERS = 4;
  localparam int START_BITS = 8;
  localparam int FIT_PATTERNS = 5;
  localparam logic signed [17:0] ROUNDING = 18'sd1 <<< (FIT_FRACTION - 1);

  function automatic logic [3:0] fit_pattern(input int k);
    case (k)
      0: return 4'b1111;
      1: return 4'b0111;
      2: return 4'b1011;
      3: return 4'b1101;
      default: return 4'b1110;
    endcase
  endfunction

  function automatic int half_base(input int sl);
    int base;
    base = 0;
    for (int i = 0; i < sl; i++) begin
      base += segments(i) / 2;
    end
    return base;
  endfunction

  function automatic logic [3:0] lowest_bit(input logic [WINDOW-1:0] bits);
    logic [3:0] index;
    index = '0;
    for (int j = WINDOW - 1; j >= 0; j--) begin
      if (bits[j]) begin
        index = 4'(j);
      end
    end
    return index;
  endfunction

  function automatic logic [6:0] saturate(input logic signed [9:0] value);
    if (value > 63) begin
      return 7'h3f;
    end
    if (value < -64) begin
      return 7'h40;
    end
    return value[6:0];
  endfunction

  logic [SUPERLAYERS-1:0][START_BITS-1:0] next_start;
  logic [SUPERLAYERS-1:0][WINDOW-1:0]     window_cut;

  logic                                   current_valid;
  logic [3:0]                             current_tag;
  logic [SUPERLAYERS-1:0][START_BITS-1:0] current_start;
  logic                                   ring_loaded;

  logic                                   window_valid;
  logic [3:0]                             window_tag;
  logic [SUPERLAYERS-1:0][WINDOW-1:0]     window;

  logic                                   match_clk;
  logic                                   match_valid;
  logic [3:0]                             match_tag;
  logic [ROADS-1:0][SUPERLAYERS-1:0]      hit_next;
  logic [ROADS-1:0][SUPERLAYERS-1:0][3:0] position_next;
  logic [ROADS-1:0][SUPERLAYERS-1:0]      road_hit;
  logic [ROADS-1:0][SUPERLAYERS-1:0][3:0] road_position;

  logic [ROADS-1:0]                       road_full;
  logic [ROADS-1:0]                       road_found;
  logic [ROADS-1:0]                       select_next;
  logic [3:0]                             pattern_next;
  logic                                   choice_valid;
  logic [3:0]                             choice_tag;
  logic [ROADS-1:0]                       choice_select;
  logic [3:0]                             choice_pattern;

  logic signed [15:0]                     z0_term [SUPERLAYERS];
  logic signed [15:0]                     cot_term [SUPERLAYERS];
  logic                                   product_valid;
  logic [3:0]                             product_tag;
  logic [3:0]                             product_pattern;
  logic signed [15:0]                     z0_product [SUPERLAYERS];
  logic signed [15:0]                     cot_product [SUPERLAYERS];

  logic signed [17:0]                     z0_sum;
  logic signed [17:0]                     cot_sum;
  logic [6:0]                             z0;
  logic [6:0]                             cot;

  // window start and cut
  for (genvar s = 0; s < SUPERLAYERS; s++) begin : g_superlayer
    localparam int SEGMENTS = segments(s);
    localparam int HALF = SEGMENTS / 2;
    localparam int EMPTY_START = HALF + WINDOW;

    logic [15:0]              scaled_phi;
    logic signed [9:0]        start;
    logic [HALF+2*WINDOW-1:0] padded;

    // the start is kept in padded coordinates, 16 above the half ring index
    assign scaled_phi = track_phi * 16'(SEGMENTS);
    assign start = 10'(scaled_phi / 512) + 10'(SEGMENTS / 8 + WINDOW - 8) + 10'(signed'(track_offsets[8*s +: 8]));

    // a start at or beyond either end gives an empty window
    assign next_start[s] = start < 10'sd0 ? '0 : start > 10'(EMPTY_START) ? START_BITS'(EMPTY_START) : START_BITS'(start);

    assign padded = {WINDOW'(0), ring[half_base(s) +: HALF], WINDOW'(0)};
    assign window_cut[s] = WINDOW'(padded >> current_start[s]);
  end

  // current track
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      ring_loaded <= 1'b0;
    end else begin
      if (ring_load) begin
        current_valid <= track_valid;
      end
      ring_loaded <= ring_load;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_load) begin
      current_tag <= track_tag;
      current_start <= next_start;
    end
  end

  // window register
  always_ff @(posedge clk) begin
    window <= window_cut;
    window_tag <= current_tag;
  end

  // match
  always_comb begin
    for (int r = 0; r < ROADS; r++) begin
      for (int s = 0; s < SUPERLAYERS; s++) begin
        hit_next[r][s] = |(window[s] & masks[(s*ROADS + r)*WINDOW +: WINDOW]);
        position_next[r][s] = lowest_bit(window[s] & masks[(s*ROADS + r)*WINDOW +: WINDOW]);
      end
    end
  end

  // The match register loads only at the match edge and then holds, because the mask stores take the
  // next frame's beats from that edge on while the positions are still to be read.
  zrf_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    road_hit <= hit_next;
    road_position <= position_next;
    match_tag <= window_tag;
  end

  // choice
  always_comb begin
    for (int r = 0; r < ROADS; r++) begin
      road_full[r] = &road_hit[r];
      road_found[r] = 3'(road_hit[r][0]) + 3'(road_hit[r][1]) + 3'(road_hit[r][2]) + 3'(road_hit[r][3]) >= 3'd3;
    end

    // lowest road of four superlayers, else lowest of three
    select_next = '0;
    for (int r = ROADS - 1; r >= 0; r--) begin
      if (road_found[r]) begin
        select_next = ROADS'(1) << r;
      end
    end
    for (int r = ROADS - 1; r >= 0; r--) begin
      if (road_full[r]) begin
        select_next = ROADS'(1) << r;
      end
    end

    pattern_next = '0;
    for (int r = 0; r < ROADS; r++) begin
      pattern_next |= select_next[r] ? road_hit[r] : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    choice_select <= select_next;
    choice_pattern <= pattern_next;
    choice_tag <= match_tag;
  end

  // positions and fit products
  always_comb begin
    for (int s = 0; s < SUPERLAYERS; s++) begin
      logic [3:0]         position;
      logic signed [15:0] distance;
      position = '0;
      for (int r = 0; r < ROADS; r++) begin
        position |= choice_select[r] ? road_position[r][s] : 4'b0000;
      end
      distance = 16'({position, 1'b0}) - 16'sd15;

      // a product per fit pattern keeps its weight constant, so that each is a small table of the position
      z0_term[s] = '0;
      cot_term[s] = '0;
      for (int k = 0; k < FIT_PATTERNS; k++) begin
        if (choice_pattern == fit_pattern(k)) begin
          z0_term[s] = 16'(z0_weight(fit_pattern(k), 2'(s))) * distance;
          cot_term[s] = 16'(cot_weight(fit_pattern(k), 2'(s))) * distance;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SUPERLAYERS; s++) begin
      z0_product[s] <= z0_term[s];
      cot_product[s] <= cot_term[s];
    end
    product_pattern <= choice_pattern;
    product_tag <= choice_tag;
  end

  // fit sums, rounding and saturation
  assign z0_sum = ROUNDING + 18'(z0_product[0]) + 18'(z0_product[1]) + 18'(z0_product[2]) + 18'(z0_product[3]);
  assign cot_sum = ROUNDING + 18'(cot_product[0]) + 18'(cot_product[1]) + 18'(cot_product[2]) + 18'(cot_product[3]);
  assign z0 = saturate(10'(z0_sum >>> FIT_FRACTION));
  assign cot = saturate(10'(cot_sum >>> FIT_FRACTION));

  // pipeline valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      match_valid <= 1'b0;
      choice_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      window_valid <= ring_loaded && current_valid;
      match_valid <= window_valid;
      choice_valid <= match_valid;
      product_valid <= choice_valid;
    end
  end

  // result register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= product_valid;
      res_data <= product_valid ? {z0, cot, product_pattern, product_tag} : '0;
    end
  end

endmodule
