module zrf_bist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  output logic            busy,
  output logic            done,
  output logic            select,
  output logic            op_valid,
  output logic            op_write,
  output logic            op_read,
  output logic [8:0]      op_addr,
  output logic [31:0]     op_data,
  output logic            clear,
  input  logic [8:0]      collar_fail,
  input  logic [8:0][8:0] collar_fail_addr,
  output logic [8:0]      fail,
  output logic [8:0][8:0] fail_addr
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    MARCH = 2'd1,
    DRAIN = 2'd2
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] LAST_BACKGROUND = 3'd5;

  // op to collar compare takes four edges
  localparam logic [1:0] LAST_DRAIN = 2'd3;

  state_t      state_q;
  logic        busy_q;
  logic        done_q;
  logic        clear_q;
  logic [2:0]  background_q;
  logic [2:0]  element_q;
  logic [8:0]  address_q;
  logic        phase_q;
  logic [1:0]  drain_q;
  logic [31:0] background;
  logic        paired;
  logic        step_write;
  logic        step_invert;
  logic        step_down;
  logic        element_end;
  logic        run_end;
  logic        marching;

  // data backgrounds
  always_comb begin
    case (background_q)
      3'd0: background = 32'h00000000;
      3'd1: background = 32'h55555555;
      3'd2: background = 32'h33333333;
      3'd3: background = 32'h0F0F0F0F;
      3'd4: background = 32'h00FF00FF;
      default: background = 32'h0000FFFF;
    endcase
  end

  // march c- elements
  always_comb begin
    paired = 1'b0;
    step_write = 1'b0;
    step_invert = 1'b0;
    step_down = 1'b0;
    case (element_q)
      3'd0: begin
        step_write = 1'b1;
      end
      3'd1: begin
        paired = 1'b1;
        step_write = phase_q;
        step_invert = phase_q;
      end
      3'd2: begin
        paired = 1'b1;
        step_write = phase_q;
        step_invert = !phase_q;
      end
      3'd3: begin
        paired = 1'b1;
        step_write = phase_q;
        step_invert = phase_q;
        step_down = 1'b1;
      end
      3'd4: begin
        paired = 1'b1;
        step_write = phase_q;
        step_invert = !phase_q;
        step_down = 1'b1;
      end
      default: begin
        step_write = 1'b0;
      end
    endcase
  end

  assign element_end = (address_q == 9'd511) && (!paired || phase_q);
  assign run_end = element_end && (element_q >= LAST_ELEMENT) && (background_q >= LAST_BACKGROUND);
  assign marching = (state_q == MARCH);

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      clear_q <= 1'b0;
      background_q <= 3'd0;
      element_q <= 3'd0;
      address_q <= 9'd0;
      phase_q <= 1'b0;
      drain_q <= 2'd0;
    end else begin
      clear_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= MARCH;
            busy_q <= 1'b1;
            done_q <= 1'b0;
            clear_q <= 1'b1;
            background_q <= 3'd0;
            element_q <= 3'd0;
            address_q <= 9'd0;
            phase_q <= 1'b0;
          end
        end
        MARCH: begin
          if (paired && !phase_q) begin
            phase_q <= 1'b1;
          end else begin
            phase_q <= 1'b0;
            address_q <= address_q + 9'd1;
          end
          if (run_end) begin
            state_q <= DRAIN;
            drain_q <= 2'd0;
          end else if (element_end && element_q >= LAST_ELEMENT) begin
            element_q <= 3'd0;
            background_q <= background_q + 3'd1;
          end else if (element_end) begin
            element_q <= element_q + 3'd1;
          end
        end
        DRAIN: begin
          drain_q <= drain_q + 2'd1;
          if (drain_q == LAST_DRAIN) begin
            state_q <= IDLE;
            busy_q <= 1'b0;
            done_q <= 1'b1;
          end
        end
        default: begin
          state_q <= IDLE;
          busy_q <= 1'b0;
        end
      endcase
    end
  end

  // broadcast op
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_write <= 1'b0;
      op_read <= 1'b0;
      op_addr <= 9'd0;
      op_data <= 32'd0;
    end else begin
      op_valid <= marching;
      op_write <= marching && step_write;
      op_read <= marching && !step_write;
      op_addr <= step_down ? ~address_q : address_q;
      op_data <= background ^ {32{step_invert}};
    end
  end

  assign busy = busy_q;
  assign select = busy_q;
  assign done = done_q;
  assign clear = clear_q;

  // results stay in the collars until the next start
  assign fail = collar_fail;
  assign fail_addr = collar_fail_addr;

endmodule
