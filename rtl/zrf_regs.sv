module zrf_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            bridge_req,
  input  logic [15:0]     bridge_addr,
  input  logic            bridge_write,
  input  logic [2:0]      bridge_size,
  input  logic [31:0]     bridge_wdata,
  output logic            bridge_ack,
  output logic [31:0]     bridge_rdata,
  output logic            bridge_error,
  output logic            run,
  input  logic            datapath_idle,
  input  logic [4:0]      drop_add,
  input  logic            frame_abort,
  output logic            table_req,
  output logic            table_write,
  output logic [3:0]      table_sel,
  output logic [8:0]      table_addr,
  output logic [31:0]     table_wdata,
  output logic [3:0]      table_wmask,
  input  logic [31:0]     mask_table_rdata,
  output logic            off_csb0,
  output logic            off_web0,
  output logic [3:0]      off_wmask0,
  output logic [8:0]      off_addr0,
  output logic [31:0]     off_din0,
  input  logic [31:0]     off_dout0,
  output logic [31:0]     off_capture0,
  output logic            bist_start,
  input  logic            bist_busy,
  input  logic            bist_done,
  input  logic [8:0]      bist_fail,
  input  logic [8:0][8:0] bist_fail_addr
);

  typedef enum logic [1:0] {
    IDLE  = 2'b00,
    TABLE = 2'b01,
    ACK   = 2'b10
  } state_t;

  localparam logic [9:0] CTRL        = 10'h000;
  localparam logic [9:0] STATUS      = 10'h001;
  localparam logic [9:0] DROP_COUNT  = 10'h002;
  localparam logic [9:0] ABORT_COUNT = 10'h003;
  localparam logic [9:0] BIST_CTRL   = 10'h004;
  localparam logic [9:0] BIST_RESULT = 10'h005;
  localparam logic [9:0] ID          = 10'h006;
  localparam logic [9:0] BIST_ADDR_0 = 10'h008;

  // ID register: block code, major and minor release
  localparam logic [15:0] BLOCK_CODE = 16'h5A52;
  localparam logic [15:0] RELEASE    = 16'h0102;

  state_t      state_q;
  state_t      state_next;
  logic        req_sync;
  logic        accept;
  logic        status_idle_q;
  logic        bist_busy_q;
  logic        bist_done_read;
  logic        table_allowed;
  logic        register_space;
  logic        offset_space;
  logic        mask_space;
  logic        word_access;
  logic        table_aligned;
  logic [3:0]  byte_mask;
  logic [9:0]  register_index;
  logic        register_found;
  logic        register_writable;
  logic        set_refused;
  logic [31:0] register_value;
  logic        register_ok;
  logic        release_select;
  logic [31:0] response_data;
  logic [15:0] release_data;
  logic        table_ok;
  logic        table_start;
  logic        register_finish;
  logic        table_finish;
  logic        offset_req_q;
  logic [1:0]  wait_q;
  logic        dropped_q;
  logic [4:0]  drop_add_q;
  logic        frame_abort_q;
  logic [15:0] drop_count_q;
  logic [15:0] abort_count_q;

  zrf_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_req),
    .q     (req_sync)
  );

  assign accept = state_q == IDLE && req_sync;

  // The idle and busy flags are registered to take them off the access decision
  // path. Their lag of one cycle is far below the spacing of two bridge requests.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_idle_q <= 1'b0;
      bist_busy_q <= 1'b0;
    end else begin
      status_idle_q <= datapath_idle && !bist_busy;
      bist_busy_q <= bist_busy;
    end
  end

  assign table_allowed = !run && status_idle_q;

  // DONE reads masked by the registered busy flag, so that STATUS never shows
  // BUSY and DONE together and DONE reads set with BUSY first clear.
  assign bist_done_read = bist_done && !bist_busy_q;

  // address map
  assign register_space = bridge_addr[15:12] == 4'h0;
  assign offset_space = bridge_addr[15:11] == 5'b00010;
  assign mask_space = bridge_addr[15:13] == 3'b001;
  assign word_access = bridge_size == 3'd2 && bridge_addr[1:0] == 2'b00;

  always_comb begin
    case (bridge_size)
      3'd0: begin
        table_aligned = 1'b1;
        byte_mask = 4'b0001 << bridge_addr[1:0];
      end
      3'd1: begin
        table_aligned = !bridge_addr[0];
        byte_mask = bridge_addr[1] ? 4'b1100 : 4'b0011;
      end
      3'd2: begin
        table_aligned = bridge_addr[1:0] == 2'b00;
        byte_mask = 4'b1111;
      end
      default: begin
        table_aligned = 1'b0;
        byte_mask = 4'b0000;
      end
    endcase
  end

  // register file
  assign register_index = bridge_addr[11:2];

  always_comb begin
    register_found = 1'b1;
    register_writable = 1'b0;
    set_refused = 1'b0;
    register_value = 32'h0;
    case (register_index)
      CTRL: begin
        register_writable = 1'b1;
        set_refused = bist_busy_q;
        register_value[0] = run;
      end
      STATUS: begin
        register_value[3:0] = {|bist_fail, bist_done_read, bist_busy_q, status_idle_q};
      end
      DROP_COUNT: begin
        register_value[15:0] = drop_count_q;
      end
      ABORT_COUNT: begin
        register_value[15:0] = abort_count_q;
      end
      BIST_CTRL: begin
        register_writable = 1'b1;
        set_refused = !table_allowed;
      end
      BIST_RESULT: begin
        register_value[8:0] = bist_fail;
      end
      ID: begin
        register_value[31:16] = BLOCK_CODE;
      end
      default: begin
        register_found = 1'b0;
        for (int i = 0; i < 9; i++) begin
          if (register_index == BIST_ADDR_0 + 10'(i)) begin
            register_found = 1'b1;
            register_value[8:0] = bist_fail[i] ? bist_fail_addr[i] : 9'h0;
          end
        end
      end
    endcase
  end

  // access rules
  assign register_ok = register_space && word_access && register_found
                       && (!bridge_write || (register_writable && !(bridge_wdata[0] && set_refused)));
  assign table_ok = (offset_space || mask_space) && table_aligned && table_allowed;

  assign table_start = accept && table_ok;
  assign register_finish = accept && !table_ok;
  assign table_finish = state_q == TABLE && wait_q == 2'd3;

  // access sequence
  always_comb begin
    case (state_q)
      IDLE: begin
        if (req_sync) begin
          state_next = table_ok ? TABLE : ACK;
        end else begin
          state_next = IDLE;
        end
      end
      TABLE: begin
        if (wait_q != 2'd3) begin
          state_next = TABLE;
        end else if (dropped_q || !req_sync) begin
          state_next = IDLE;
        end else begin
          state_next = ACK;
        end
      end
      ACK: begin
        state_next = req_sync ? ACK : IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // A request that falls during a table access was abandoned by a fabric reset.
  // It gets no acknowledge, because the fabric may already have a new one waiting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      bridge_ack <= 1'b0;
      wait_q <= 2'd0;
      dropped_q <= 1'b0;
    end else begin
      state_q <= state_next;
      bridge_ack <= state_next == ACK;
      wait_q <= state_q == TABLE ? wait_q + 2'd1 : 2'd0;
      dropped_q <= state_q == TABLE && (dropped_q || !req_sync);
    end
  end

  // response to the fabric
  always_comb begin
    if (register_finish) begin
      response_data = (register_ok && !bridge_write) ? register_value : 32'h0;
    end else begin
      response_data = table_write ? 32'h0 : (table_sel[3] ? off_capture0 : mask_table_rdata);
    end
  end

  // release bits of the ID register, each a kept tie cell and gate
  assign release_select = register_finish && register_ok && !bridge_write && register_index == ID;

  for (genvar i = 0; i < 16; i++) begin : g_release
    zrf_release_bit #(
      .VALUE (RELEASE[i])
    ) u_bit (
      .select   (release_select),
      .data_in  (response_data[i]),
      .data_out (release_data[i])
    );
  end

  always_ff @(posedge clk) begin
    if (register_finish || table_finish) begin
      bridge_rdata <= {response_data[31:16], release_data};
      bridge_error <= register_finish && !register_ok;
    end
  end

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      if (register_finish && register_ok && bridge_write && register_index == CTRL) begin
        run <= bridge_wdata[0];
      end
      bist_start <= register_finish && register_ok && bridge_write && register_index == BIST_CTRL
                    && bridge_wdata[0];
    end
  end

  // event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_add_q <= 5'd0;
      frame_abort_q <= 1'b0;
      drop_count_q <= 16'h0;
      abort_count_q <= 16'h0;
    end else begin
      drop_add_q <= drop_add;
      frame_abort_q <= frame_abort;
      drop_count_q <= drop_count_q + 16'(drop_add_q);
      abort_count_q <= abort_count_q + 16'(frame_abort_q);
    end
  end

  // table access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_req <= 1'b0;
      offset_req_q <= 1'b0;
    end else begin
      table_req <= table_start && mask_space;
      offset_req_q <= table_start && offset_space;
    end
  end

  always_ff @(posedge clk) begin
    if (table_start) begin
      table_write <= bridge_write;
      table_sel <= offset_space ? 4'd8 : {1'b0, bridge_addr[12:10]};
      table_addr <= offset_space ? bridge_addr[10:2] : {1'b0, bridge_addr[9:2]};
      table_wdata <= bridge_wdata;
      table_wmask <= byte_mask;
    end
  end

  // offset table port 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      off_csb0 <= 1'b1;
      off_web0 <= 1'b1;
    end else begin
      off_csb0 <= !offset_req_q;
      if (offset_req_q) begin
        off_web0 <= !table_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offset_req_q) begin
      off_wmask0 <= table_wmask;
      off_addr0 <= table_addr;
      off_din0 <= table_wdata;
    end
  end

  always_ff @(posedge clk) begin
    off_capture0 <= off_dout0;
  end

endmodule
