module zrf_track_in
  import zrf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               trk_valid,
  input  logic [TRACK_BITS-1:0]              trk_data,
  input  logic                               intake,
  input  logic                               frame_start,
  input  logic                               frame_abort,
  output logic                               off_csb1,
  output logic [8:0]                         off_addr1,
  input  logic [31:0]                        off_dout1,
  output logic [31:0]                        off_capture1,
  output logic [3:0][ENGINES-1:0]            slot_valid,
  output logic [3:0][ENGINES-1:0][3:0]       slot_class,
  output logic [3:0]                         trk_load,
  output logic [3:0][ENGINES-1:0]            q_trk_valid,
  output logic [3:0][ENGINES-1:0][6:0]       q_trk_phi,
  output logic [3:0][ENGINES-1:0][31:0]      q_trk_off,
  output logic [3:0][ENGINES-1:0][3:0]       q_trk_tag,
  output logic [4:0]                         drop_add
);

  localparam int READ_STAGES = 3;

  logic                          trk_valid_q;
  logic [TRACK_BITS-1:0]         trk_data_q;

  logic [8:0]                    curvature;
  logic [1:0]                    quadrant;
  logic                          clear_slots;
  logic                          drop_slots;
  logic                          full;
  logic                          engine;
  logic                          accept;
  logic                          over_limit;

  logic [3:0][ENGINES-1:0]       collect_valid_q;
  logic [3:0][ENGINES-1:0][3:0]  collect_class_q;
  logic [3:0][ENGINES-1:0][6:0]  collect_phi_q;
  logic [3:0][ENGINES-1:0][3:0]  collect_tag_q;
  logic [3:0][ENGINES-1:0][31:0] collect_offset_q;

  logic [3:0][ENGINES-1:0]       transfer_valid_q;
  logic [3:0][ENGINES-1:0][6:0]  transfer_phi_q;
  logic [3:0][ENGINES-1:0][3:0]  transfer_tag_q;
  logic [3:0][ENGINES-1:0][31:0] transfer_offset_q;

  logic                          off_csb1_q;
  logic [8:0]                    off_addr1_q;
  logic [31:0]                   off_capture1_q;

  logic [READ_STAGES-1:0]        read_valid_q;
  logic [READ_STAGES-1:0]        read_banked_q;
  logic [READ_STAGES-1:0][1:0]   read_quad_q;
  logic [READ_STAGES-1:0]        read_engine_q;
  logic                          offset_write;
  logic                          offset_to_transfer;
  logic [1:0]                    offset_quad;
  logic                          offset_engine;

  logic [1:0]                    load_wait_q;
  logic [3:0]                    trk_load_q;
  logic [4:0]                    drop_d;
  logic [4:0]                    drop_add_q;

  // track input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid_q <= 1'b0;
    end else begin
      trk_valid_q <= trk_valid;
    end
  end

  always_ff @(posedge clk) begin
    trk_data_q <= trk_data;
  end

  // quadrant sort
  assign curvature = trk_data_q[21:13];
  assign quadrant  = trk_data_q[12:11];

  // the slots empty for a new frame, and the track of this cycle already joins the new set
  assign clear_slots = frame_start || frame_abort || !intake;
  assign drop_slots  = frame_abort || !intake;

  assign full       = !clear_slots && collect_valid_q[quadrant][ENGINES-1];
  assign engine     = (ENGINES > 1) && !clear_slots && collect_valid_q[quadrant][0];
  assign accept     = trk_valid_q && intake && !full;
  assign over_limit = trk_valid_q && intake && full;

  // collecting slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_valid_q <= '0;
    end else begin
      if (clear_slots) begin
        collect_valid_q <= '0;
      end
      if (accept) begin
        collect_valid_q[quadrant][engine] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      collect_class_q[quadrant][engine] <= curvature[8:5];
      collect_phi_q[quadrant][engine]   <= trk_data_q[10:4];
      collect_tag_q[quadrant][engine]   <= trk_data_q[3:0];
    end
  end

  // offset read on port 1, one track a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      off_csb1_q <= 1'b1;
    end else begin
      off_csb1_q <= !accept;
    end
  end

  always_ff @(posedge clk) begin
    off_addr1_q <= curvature;
  end

  always_ff @(posedge clk) begin
    off_capture1_q <= off_dout1;
  end

  assign off_csb1     = off_csb1_q;
  assign off_addr1    = off_addr1_q;
  assign off_capture1 = off_capture1_q;

  // reads in flight follow their track into the transfer slots when the frame starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= '0;
    end else begin
      read_valid_q <= {read_valid_q[READ_STAGES-2:0], accept};
    end
  end

  always_ff @(posedge clk) begin
    read_banked_q <= {read_banked_q[READ_STAGES-2:0] | {(READ_STAGES-1){frame_start}}, 1'b0};
    read_quad_q   <= {read_quad_q[READ_STAGES-2:0], quadrant};
    read_engine_q <= {read_engine_q[READ_STAGES-2:0], engine};
  end

  // offsets arrive three cycles after the track. A late write into a slot that was emptied meanwhile
  // is harmless, because a track accepted later always gets its own write after it.
  assign offset_write       = read_valid_q[READ_STAGES-1];
  assign offset_to_transfer = read_banked_q[READ_STAGES-1] || frame_start;
  assign offset_quad        = read_quad_q[READ_STAGES-1];
  assign offset_engine      = read_engine_q[READ_STAGES-1];

  always_ff @(posedge clk) begin
    if (offset_write && !offset_to_transfer) begin
      collect_offset_q[offset_quad][offset_engine] <= off_capture1_q;
    end
  end

  // transfer slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_valid_q <= '0;
    end else if (frame_abort) begin
      transfer_valid_q <= '0;
    end else if (frame_start) begin
      transfer_valid_q <= collect_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      transfer_phi_q <= collect_phi_q;
      transfer_tag_q <= collect_tag_q;
      transfer_offset_q <= collect_offset_q;
    end
    if (offset_write && offset_to_transfer) begin
      transfer_offset_q[offset_quad][offset_engine] <= off_capture1_q;
    end
  end

  // transfer to the quads once the last offset is in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_wait_q <= '0;
      trk_load_q  <= '0;
    end else begin
      load_wait_q <= {load_wait_q[0], frame_start || frame_abort};
      trk_load_q  <= {4{load_wait_q[1]}};
    end
  end

  assign slot_valid  = collect_valid_q;
  assign slot_class  = collect_class_q;
  assign trk_load    = trk_load_q;
  assign q_trk_valid = transfer_valid_q;
  assign q_trk_phi   = transfer_phi_q;
  assign q_trk_off   = transfer_offset_q;
  assign q_trk_tag   = transfer_tag_q;

  // drop count
  always_comb begin
    drop_d = 5'(over_limit);
    for (int q = 0; q < 4; q++) begin
      for (int e = 0; e < ENGINES; e++) begin
        drop_d = drop_d + 5'(frame_abort && transfer_valid_q[q][e]) + 5'(drop_slots && collect_valid_q[q][e]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_add_q <= '0;
    end else begin
      drop_add_q <= drop_d;
    end
  end

  assign drop_add = drop_add_q;

endmodule
