package zrf_pkg;

  // track engines per quad
  localparam int ENGINES = 2;

  // scan chains
  localparam int QUAD_CHAINS = 8;
  localparam int TOP_CHAINS = 9;
  localparam int SCAN_CHAINS = 4 * QUAD_CHAINS + TOP_CHAINS;

  // frame and ring sizes
  localparam int WORDS = 16;
  localparam int WORD_BITS = 58;
  localparam int FRAME_BITS = WORDS * WORD_BITS;
  localparam int SL0_SEGMENTS = 160;
  localparam int SL1_SEGMENTS = 192;
  localparam int SL2_SEGMENTS = 256;
  localparam int SL3_SEGMENTS = 320;
  localparam int SL0_BASE = 0;
  localparam int SL1_BASE = SL0_BASE + SL0_SEGMENTS;
  localparam int SL2_BASE = SL1_BASE + SL1_SEGMENTS;
  localparam int SL3_BASE = SL2_BASE + SL2_SEGMENTS;
  localparam int WINDOW = 16;
  localparam int ROADS = 16;
  localparam int BEATS = 8;
  localparam int BEAT_BITS = 128;

  function automatic int segments(input int sl);
    case (sl)
      0: return SL0_SEGMENTS;
      1: return SL1_SEGMENTS;
      2: return SL2_SEGMENTS;
      default: return SL3_SEGMENTS;
    endcase
  endfunction

  // word formats
  localparam int TRACK_BITS = 22;
  localparam int RESULT_BITS = 22;

  // fit weights, 8 fractional bits, by hit pattern and superlayer
  localparam int FIT_FRACTION = 8;
  localparam int FIT_WEIGHT_BITS = 12;

  typedef logic signed [FIT_WEIGHT_BITS-1:0] weight_t;

  function automatic weight_t z0_weight(input logic [3:0] pattern, input logic [1:0] sl);
    case ({pattern, sl})
      {4'b1111, 2'd0}: return 12'sd868;
      {4'b1111, 2'd1}: return 12'sd553;
      {4'b1111, 2'd2}: return -12'sd76;
      {4'b1111, 2'd3}: return -12'sd705;
      {4'b0111, 2'd0}: return 12'sd1371;
      {4'b0111, 2'd1}: return 12'sd503;
      {4'b0111, 2'd2}: return -12'sd1234;
      {4'b1011, 2'd0}: return 12'sd853;
      {4'b1011, 2'd1}: return 12'sd533;
      {4'b1011, 2'd3}: return -12'sd747;
      {4'b1101, 2'd0}: return 12'sd1246;
      {4'b1101, 2'd2}: return 12'sd84;
      {4'b1101, 2'd3}: return -12'sd691;
      {4'b1110, 2'd1}: return 12'sd1493;
      {4'b1110, 2'd2}: return 12'sd213;
      {4'b1110, 2'd3}: return -12'sd1067;
      default: return '0;
    endcase
  endfunction

  function automatic weight_t cot_weight(input logic [3:0] pattern, input logic [1:0] sl);
    case ({pattern, sl})
      {4'b1111, 2'd0}: return -12'sd613;
      {4'b1111, 2'd1}: return -12'sd341;
      {4'b1111, 2'd2}: return 12'sd204;
      {4'b1111, 2'd3}: return 12'sd750;
      {4'b0111, 2'd0}: return -12'sd1149;
      {4'b0111, 2'd1}: return -12'sd287;
      {4'b0111, 2'd2}: return 12'sd1436;
      {4'b1011, 2'd0}: return -12'sd574;
      {4'b1011, 2'd1}: return -12'sd287;
      {4'b1011, 2'd3}: return 12'sd862;
      {4'b1101, 2'd0}: return -12'sd847;
      {4'b1101, 2'd2}: return 12'sd106;
      {4'b1101, 2'd3}: return 12'sd741;
      {4'b1110, 2'd1}: return -12'sd1005;
      {4'b1110, 2'd3}: return 12'sd1005;
      default: return '0;
    endcase
  endfunction

endpackage
