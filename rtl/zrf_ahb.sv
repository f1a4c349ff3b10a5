module zrf_ahb (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_rst_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        bridge_req,
  output logic [15:0] bridge_addr,
  output logic        bridge_write,
  output logic [2:0]  bridge_size,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error
);

  // The core reset flag rises with the raw core reset, at any time, and falls
  // through the synchronizer. Each choice that depends on it is between two
  // codes one bit apart, except in WAIT_ACK with ack_sync high, where it is
  // between RESPOND (3'b111) and ERROR (3'b100). A late edge there can give
  // 3'b111, 3'b100, 3'b110 or 3'b101, and each ends the transfer with ERROR or
  // with the response and data that the core had already returned.
  typedef enum logic [2:0] {
    IDLE      = 3'b000,
    DATA      = 3'b010,
    PENDING   = 3'b110,
    WAIT_ACK  = 3'b101,
    ERROR     = 3'b100,
    ERROR_END = 3'b001,
    RESPOND   = 3'b111
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        ack_sync;
  logic        core_in_reset;
  logic        request_rst_n;
  logic        ready;
  logic        error_response;
  logic        transfer;
  logic        request_start;
  logic        response_load;
  logic [15:0] phase_addr_q;
  logic        phase_write_q;
  logic [2:0]  phase_size_q;
  logic [31:0] phase_wdata_q;
  logic [31:0] read_data_q;
  logic        error_q;

  // The acknowledge synchronizer resets to 1, so that a request after a fabric
  // reset waits until the core has dropped an acknowledge that it may still hold.
  zrf_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (bridge_ack),
    .q     (ack_sync)
  );

  zrf_sync #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk   (fab_clk),
    .rst_n (core_rst_n),
    .d     (1'b0),
    .q     (core_in_reset)
  );

  // bus response
  always_comb begin
    case (state_q)
      DATA, PENDING, WAIT_ACK: begin
        ready = 1'b0;
        error_response = 1'b0;
      end
      ERROR: begin
        ready = 1'b0;
        error_response = 1'b1;
      end
      ERROR_END: begin
        ready = 1'b1;
        error_response = 1'b1;
      end
      RESPOND: begin
        ready = !error_q;
        error_response = error_q;
      end
      default: begin
        ready = 1'b1;
        error_response = 1'b0;
      end
    endcase
  end

  assign ahb_hreadyout = ready;
  assign ahb_hresp = error_response;
  assign ahb_hrdata = (state_q == RESPOND && !error_q && !bridge_write) ? read_data_q : 32'h0;

  assign transfer = ready && ahb_hsel && ahb_hready && ahb_htrans[1];

  // transfer sequence
  always_comb begin
    case (state_q)
      DATA: begin
        state_next = core_in_reset ? ERROR : PENDING;
      end
      PENDING: begin
        if (core_in_reset) begin
          state_next = ERROR;
        end else if (!ack_sync) begin
          state_next = WAIT_ACK;
        end else begin
          state_next = PENDING;
        end
      end
      WAIT_ACK: begin
        if (core_in_reset) begin
          state_next = ERROR;
        end else if (ack_sync) begin
          state_next = RESPOND;
        end else begin
          state_next = WAIT_ACK;
        end
      end
      ERROR: begin
        state_next = ERROR_END;
      end
      RESPOND: begin
        if (error_q) begin
          state_next = ERROR_END;
        end else begin
          state_next = transfer ? DATA : IDLE;
        end
      end
      default: begin
        state_next = transfer ? DATA : IDLE;
      end
    endcase
  end

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // request flop
  assign request_rst_n = fab_rst_n & core_rst_n;

  always_ff @(posedge fab_clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      bridge_req <= 1'b0;
    end else begin
      bridge_req <= state_next == WAIT_ACK;
    end
  end

  // address and data phase
  always_ff @(posedge fab_clk) begin
    if (transfer) begin
      phase_addr_q <= ahb_haddr;
      phase_write_q <= ahb_hwrite;
      phase_size_q <= ahb_hsize;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (state_q == DATA) begin
      phase_wdata_q <= ahb_hwdata;
    end
  end

  // payload to the core
  assign request_start = state_q == PENDING && state_next == WAIT_ACK;

  always_ff @(posedge fab_clk) begin
    if (request_start) begin
      bridge_addr <= phase_addr_q;
      bridge_write <= phase_write_q;
      bridge_size <= phase_size_q;
      bridge_wdata <= phase_wdata_q;
    end
  end

  // response from the core
  assign response_load = state_q == WAIT_ACK && ack_sync;

  always_ff @(posedge fab_clk) begin
    if (response_load) begin
      read_data_q <= bridge_rdata;
      error_q <= bridge_error;
    end
  end

endmodule
