module zrf_bist_collar #(
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 select,
  input  logic                 clear,
  input  logic                 op_valid,
  input  logic                 op_write,
  input  logic                 op_read,
  input  logic [8:0]           op_addr,
  input  logic [31:0]          op_data,
  input  logic                 f_csb0,
  input  logic                 f_web0,
  input  logic [3:0]           f_wmask0,
  input  logic [ADDR_BITS-1:0] f_addr0,
  input  logic [31:0]          f_din0,
  input  logic                 f_csb1,
  input  logic [ADDR_BITS-1:0] f_addr1,
  output logic                 m_csb0,
  output logic                 m_web0,
  output logic [3:0]           m_wmask0,
  output logic [ADDR_BITS-1:0] m_addr0,
  output logic [31:0]          m_din0,
  output logic                 m_csb1,
  output logic [ADDR_BITS-1:0] m_addr1,
  input  logic [31:0]          capture0,
  input  logic [31:0]          capture1,
  output logic                 fail,
  output logic [8:0]           fail_addr
);

  logic                 in_range;
  logic                 write_op;
  logic                 read_op;
  logic                 bist_csb0_q;
  logic                 bist_web0_q;
  logic                 bist_write0_q;
  logic [ADDR_BITS-1:0] bist_addr0_q;
  logic [31:0]          bist_din0_q;
  logic                 bist_csb1_q;
  logic [ADDR_BITS-1:0] bist_addr1_q;
  logic                 read_macro_q;
  logic                 read_capture_q;
  logic [31:0]          expect_macro_q;
  logic [31:0]          expect_capture_q;
  logic [ADDR_BITS-1:0] addr_macro_q;
  logic [ADDR_BITS-1:0] addr_capture_q;
  logic                 mismatch;
  logic [ADDR_BITS-1:0] fail_addr_q;

  // a 256-word macro stays idle for addresses 256..511
  assign in_range = (ADDR_BITS > 8) || !op_addr[8];
  assign write_op = op_valid && op_write && in_range;
  assign read_op = op_valid && op_read && in_range;

  // port 0 bist registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_csb0_q <= 1'b1;
      bist_web0_q <= 1'b1;
      bist_write0_q <= 1'b0;
    end else begin
      bist_csb0_q <= !(write_op || read_op);
      bist_web0_q <= !write_op;
      bist_write0_q <= write_op;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr0_q <= op_addr[ADDR_BITS-1:0];
    bist_din0_q <= op_data;
  end

  // port 1 takes its own address copy so that it can stand at the corner of its pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_csb1_q <= 1'b1;
    end else begin
      bist_csb1_q <= !read_op;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr1_q <= op_addr[ADDR_BITS-1:0];
  end

  // mux level ahead of the macro pins
  sky130_fd_sc_hd__mux4_1 u_mux_csb0 (
    .A0 (f_csb0),
    .A1 (bist_csb0_q),
    .A2 (1'b1),
    .A3 (1'b1),
    .S0 (select),
    .S1 (test_mode),
    .X  (m_csb0)
  );

  sky130_fd_sc_hd__mux2_1 u_mux_web0 (
    .A0 (f_web0),
    .A1 (bist_web0_q),
    .S  (select),
    .X  (m_web0)
  );

  sky130_fd_sc_hd__mux2_1 u_mux_wmask0 [3:0] (
    .A0 (f_wmask0),
    .A1 ({4{bist_write0_q}}),
    .S  (select),
    .X  (m_wmask0)
  );

  sky130_fd_sc_hd__mux2_1 u_mux_addr0 [ADDR_BITS-1:0] (
    .A0 (f_addr0),
    .A1 (bist_addr0_q),
    .S  (select),
    .X  (m_addr0)
  );

  sky130_fd_sc_hd__mux2_1 u_mux_din0 [31:0] (
    .A0 (f_din0),
    .A1 (bist_din0_q),
    .S  (select),
    .X  (m_din0)
  );

  sky130_fd_sc_hd__mux4_1 u_mux_csb1 (
    .A0 (f_csb1),
    .A1 (bist_csb1_q),
    .A2 (1'b1),
    .A3 (1'b1),
    .S0 (select),
    .S1 (test_mode),
    .X  (m_csb1)
  );

  sky130_fd_sc_hd__mux2_1 u_mux_addr1 [ADDR_BITS-1:0] (
    .A0 (f_addr1),
    .A1 (bist_addr1_q),
    .S  (select),
    .X  (m_addr1)
  );

  // read in the macro, then in the capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_macro_q <= 1'b0;
      read_capture_q <= 1'b0;
    end else begin
      read_macro_q <= !bist_csb1_q;
      read_capture_q <= read_macro_q;
    end
  end

  always_ff @(posedge clk) begin
    expect_macro_q <= bist_din0_q;
    expect_capture_q <= expect_macro_q;
    addr_macro_q <= bist_addr0_q;
    addr_capture_q <= addr_macro_q;
  end

  // compare both ports against the expected word
  assign mismatch = read_capture_q && ((capture0 != expect_capture_q) || (capture1 != expect_capture_q));

  // first failure
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_addr_q <= '0;
    end else if (clear) begin
      fail <= 1'b0;
      fail_addr_q <= '0;
    end else if (mismatch && !fail) begin
      fail <= 1'b1;
      fail_addr_q <= addr_capture_q;
    end
  end

  assign fail_addr = 9'(fail_addr_q);

endmodule
