module zrf_result_merge
  import zrf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [3:0][ENGINES-1:0]                 q_res_valid,
  input  logic [3:0][ENGINES-1:0][RESULT_BITS-1:0] q_res_data,
  output logic                                    res_valid,
  output logic [RESULT_BITS-1:0]                  res_data,
  output logic                                    busy
);

  localparam int SOURCES = 4 * ENGINES;

  logic [SOURCES-1:0]                  arrived;
  logic [SOURCES-1:0][RESULT_BITS-1:0] results;
  logic [SOURCES-1:0]                  pending_q;
  logic [SOURCES-1:0][RESULT_BITS-1:0] held_q;
  logic [SOURCES-1:0]                  first;
  logic                                found;
  logic [RESULT_BITS-1:0]              selected;
  logic                                res_valid_q;
  logic [RESULT_BITS-1:0]              res_data_q;

  assign arrived = q_res_valid;
  assign results = q_res_data;

  // collection at the east end. All results of a frame arrive in one cycle, when nothing is pending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= arrived | (pending_q & ~first);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SOURCES; i++) begin
      if (arrived[i]) begin
        held_q[i] <= results[i];
      end
    end
  end

  // lowest pending source goes next
  always_comb begin
    first    = '0;
    found    = 1'b0;
    selected = '0;
    for (int i = 0; i < SOURCES; i++) begin
      first[i] = pending_q[i] && !found;
      found    = found || pending_q[i];
    end
    for (int i = 0; i < SOURCES; i++) begin
      if (first[i]) begin
        selected = selected | held_q[i];
      end
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
      res_data_q  <= '0;
    end else begin
      res_valid_q <= |pending_q;
      res_data_q  <= selected;
    end
  end

  assign res_valid = res_valid_q;
  assign res_data  = res_data_q;
  assign busy      = |pending_q;

endmodule
