module zrf_mask_seq
  import zrf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          frame_start,
  input  logic                          frame_abort,
  input  logic [3:0][ENGINES-1:0]       slot_valid,
  input  logic [3:0][ENGINES-1:0][3:0]  slot_class,
  input  logic                          table_req,
  input  logic                          table_write,
  input  logic [3:0]                    table_sel,
  input  logic [8:0]                    table_addr,
  input  logic [31:0]                   table_wdata,
  input  logic [3:0]                    table_wmask,
  output logic [31:0]                   mask_table_rdata,
  output logic [7:0]                    f_csb0,
  output logic [7:0]                    f_web0,
  output logic [7:0][3:0]               f_wmask0,
  output logic [7:0][7:0]               f_addr0,
  output logic [7:0][31:0]              f_din0,
  output logic [7:0]                    f_csb1,
  output logic [7:0][7:0]               f_addr1,
  input  logic [7:0][31:0]              m_dout0,
  input  logic [7:0][31:0]              m_dout1,
  output logic [7:0][31:0]              capture0,
  output logic [7:0][31:0]              capture1,
  output logic [3:0]                    mask_valid,
  output logic [3:0]                    mask_engine,
  output logic [3:0][2:0]               mask_beat,
  output logic [3:0][BEAT_BITS-1:0]     mask_data,
  output logic                          busy
);

  localparam int STEPS = 2 * BEATS;

  logic                 start;
  logic                 advance;
  logic [3:0]           step_q;
  logic [3:0]           next_step;
  logic                 active_q;

  // sequence steps, one beat address a cycle
  assign start     = frame_start && !frame_abort;
  assign advance   = active_q && step_q != 4'(STEPS - 1) && !frame_abort;
  assign next_step = start ? 4'd1 : step_q + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      step_q   <= '0;
    end else begin
      active_q <= start || advance;
      step_q   <= (start || advance) ? next_step : 4'd0;
    end
  end

  // class bank, taken from the slots on the edge that starts the sequence. With two tracks engine 0
  // takes the first half and engine 1 the second, with one track engine 0 takes the second half.
  logic [3:0]      two_tracks;
  logic [3:0]      paired_q;
  logic [3:0][3:0] first_class_q;
  logic [3:0]      second_used_q;
  logic [3:0][3:0] second_class_q;

  for (genvar q = 0; q < 4; q++) begin : g_pair
    if (ENGINES > 1) begin : g_two
      assign two_tracks[q] = slot_valid[q][0] && slot_valid[q][ENGINES-1];
    end else begin : g_one
      assign two_tracks[q] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paired_q      <= '0;
      second_used_q <= '0;
    end else if (start) begin
      for (int q = 0; q < 4; q++) begin
        paired_q[q]      <= two_tracks[q];
        second_used_q[q] <= slot_valid[q][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int q = 0; q < 4; q++) begin
        first_class_q[q]  <= slot_class[q][0];
        second_class_q[q] <= two_tracks[q] ? slot_class[q][ENGINES-1] : slot_class[q][0];
      end
    end
  end

  // read address of each pair for the coming cycle
  logic [3:0][3:0] read_class;
  logic [3:0][2:0] read_beat;
  logic [3:0]      read_select;
  logic [3:0]      read_engine;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (start) begin
        read_class[q]  = slot_class[q][0];
        read_beat[q]   = 3'd1;
        read_select[q] = two_tracks[q];
        read_engine[q] = 1'b0;
      end else if (advance && next_step < 4'(BEATS)) begin
        read_class[q]  = first_class_q[q];
        read_beat[q]   = next_step[2:0];
        read_select[q] = paired_q[q];
        read_engine[q] = 1'b0;
      end else if (advance) begin
        read_class[q]  = second_class_q[q];
        read_beat[q]   = next_step[2:0];
        read_select[q] = second_used_q[q];
        read_engine[q] = paired_q[q];
      end else begin
        // beat 0 of engine 0 waits here for the next hit_sof
        read_class[q]  = slot_class[q][0];
        read_beat[q]   = 3'd0;
        read_select[q] = slot_valid[q][0];
        read_engine[q] = 1'b0;
      end
    end
  end

  // port registers of both macros, port 0 shared with table access
  logic [7:0]       csb0_q;
  logic [7:0]       web0_q;
  logic [7:0][3:0]  wmask0_q;
  logic [7:0][7:0]  addr0_q;
  logic [7:0][31:0] din0_q;
  logic [7:0]       csb1_q;
  logic [7:0][7:0]  addr1_q;
  logic [7:0]       table_hit;

  for (genvar i = 0; i < 8; i++) begin : g_select
    assign table_hit[i] = table_req && table_sel == 4'(i);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb0_q <= '1;
      web0_q <= '1;
      csb1_q <= '1;
    end else begin
      for (int i = 0; i < 8; i++) begin
        csb0_q[i] <= !(table_hit[i] || read_select[i/2]);
        web0_q[i] <= !(table_hit[i] && table_write);
        csb1_q[i] <= !read_select[i/2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      addr0_q[i] <= table_hit[i] ? table_addr[7:0] : {read_class[i/2], read_beat[i/2], 1'b0};
      addr1_q[i] <= {read_class[i/2], read_beat[i/2], 1'b1};
      if (table_hit[i]) begin
        wmask0_q[i] <= table_wmask;
        din0_q[i]   <= table_wdata;
      end
    end
  end

  // capture registers beside the macros
  always_ff @(posedge clk) begin
    capture0 <= m_dout0;
    capture1 <= m_dout1;
  end

  assign f_csb0   = csb0_q;
  assign f_web0   = web0_q;
  assign f_wmask0 = wmask0_q;
  assign f_addr0  = addr0_q;
  assign f_din0   = din0_q;
  assign f_csb1   = csb1_q;
  assign f_addr1  = addr1_q;

  // table read data, valid three cycles after the request
  logic [2:0] table_macro_q;

  always_ff @(posedge clk) begin
    if (table_req) begin
      table_macro_q <= table_sel[2:0];
    end
  end

  // Each macro row is selected on its own side of the quad row first, so that only one word of
  // read data crosses it; the keep holds that split through synthesis.
  (* keep *) logic [31:0] row_a_rdata;
  (* keep *) logic [31:0] row_b_rdata;

  assign row_a_rdata = capture0[{table_macro_q[2:1], 1'b0}];
  assign row_b_rdata = capture0[{table_macro_q[2:1], 1'b1}];
  assign mask_table_rdata = table_macro_q[0] ? row_b_rdata : row_a_rdata;

  // store writes aligned with the capture registers
  logic [3:0]      address_valid_q;
  logic [3:0]      address_engine_q;
  logic [3:0][2:0] address_beat_q;
  logic [3:0]      latch_valid_q;
  logic [3:0]      latch_engine_q;
  logic [3:0][2:0] latch_beat_q;
  logic [3:0]      mask_valid_q;
  logic [3:0]      mask_engine_q;
  logic [3:0][2:0] mask_beat_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid_q <= '0;
      latch_valid_q   <= '0;
      mask_valid_q    <= '0;
    end else begin
      address_valid_q <= (start || advance) ? read_select : 4'b0000;
      latch_valid_q   <= start ? two_tracks : address_valid_q & {4{!frame_abort}};
      mask_valid_q    <= latch_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    address_engine_q <= read_engine;
    address_beat_q   <= read_beat;
    latch_engine_q   <= start ? 4'b0000 : address_engine_q;
    latch_beat_q     <= start ? '0 : address_beat_q;
    mask_engine_q    <= latch_engine_q;
    mask_beat_q      <= latch_beat_q;
  end

  for (genvar q = 0; q < 4; q++) begin : g_mask
    assign mask_data[q] = {capture1[2*q+1], capture0[2*q+1], capture1[2*q], capture0[2*q]};
  end

  assign mask_valid  = mask_valid_q;
  assign mask_engine = mask_engine_q;
  assign mask_beat   = mask_beat_q;
  assign busy        = active_q || (|address_valid_q) || (|latch_valid_q) || (|mask_valid_q);

endmodule
