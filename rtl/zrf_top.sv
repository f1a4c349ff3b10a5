module zrf_top
  import zrf_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fab_clk,
  input  logic                   fab_rst_n,
  input  logic                   hit_sof,
  input  logic [WORD_BITS-1:0]   hit_data,
  input  logic                   trk_valid,
  input  logic [TRACK_BITS-1:0]  trk_data,
  output logic                   res_valid,
  output logic [RESULT_BITS-1:0] res_data,
  input  logic                   ahb_hsel,
  input  logic [15:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,
  input  logic                   scan_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic clk;
  logic fabric_clk;
  logic rst_n;

  // clock roots and core reset
  zrf_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (clk)
  );

  zrf_clock_mux u_fab_clock_mux (
    .functional_clk (fab_clk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (fabric_clk)
  );

  zrf_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // frames and tracks
  logic                           run;
  logic                           intake;
  logic                           frame_start;
  logic                           frame_abort;
  logic                           frame_busy;
  logic [3:0]                     ring_load;
  logic [3:0][SL0_SEGMENTS/2-1:0] ring_sl0;
  logic [3:0][SL1_SEGMENTS/2-1:0] ring_sl1;
  logic [3:0][SL2_SEGMENTS/2-1:0] ring_sl2;
  logic [3:0][SL3_SEGMENTS/2-1:0] ring_sl3;
  logic [3:0][ENGINES-1:0]        slot_valid;
  logic [3:0][ENGINES-1:0][3:0]   slot_class;
  logic [3:0]                     trk_load;
  logic [3:0][ENGINES-1:0]        q_trk_valid;
  logic [3:0][ENGINES-1:0][6:0]   q_trk_phi;
  logic [3:0][ENGINES-1:0][31:0]  q_trk_off;
  logic [3:0][ENGINES-1:0][3:0]   q_trk_tag;
  logic [4:0]                     drop_add;

  zrf_frame u_frame (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .hit_sof     (hit_sof),
    .hit_data    (hit_data),
    .run         (run),
    .intake      (intake),
    .frame_start (frame_start),
    .frame_abort (frame_abort),
    .ring_load   (ring_load),
    .ring_sl0    (ring_sl0),
    .ring_sl1    (ring_sl1),
    .ring_sl2    (ring_sl2),
    .ring_sl3    (ring_sl3),
    .busy        (frame_busy)
  );

  // offset table ports
  logic        off_f_csb0;
  logic        off_f_web0;
  logic [3:0]  off_f_wmask0;
  logic [8:0]  off_f_addr0;
  logic [31:0] off_f_din0;
  logic        off_f_csb1;
  logic [8:0]  off_f_addr1;
  logic        off_m_csb0;
  logic        off_m_web0;
  logic [3:0]  off_m_wmask0;
  logic [8:0]  off_m_addr0;
  logic [31:0] off_m_din0;
  logic        off_m_csb1;
  logic [8:0]  off_m_addr1;
  logic [31:0] off_dout0;
  logic [31:0] off_dout1;
  logic [31:0] off_capture0;
  logic [31:0] off_capture1;

  zrf_track_in u_track_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .trk_valid    (trk_valid),
    .trk_data     (trk_data),
    .intake       (intake),
    .frame_start  (frame_start),
    .frame_abort  (frame_abort),
    .off_csb1     (off_f_csb1),
    .off_addr1    (off_f_addr1),
    .off_dout1    (off_dout1),
    .off_capture1 (off_capture1),
    .slot_valid   (slot_valid),
    .slot_class   (slot_class),
    .trk_load     (trk_load),
    .q_trk_valid  (q_trk_valid),
    .q_trk_phi    (q_trk_phi),
    .q_trk_off    (q_trk_off),
    .q_trk_tag    (q_trk_tag),
    .drop_add     (drop_add)
  );

  // mask sequencer
  logic                      table_req;
  logic                      table_write;
  logic [3:0]                table_sel;
  logic [8:0]                table_addr;
  logic [31:0]               table_wdata;
  logic [3:0]                table_wmask;
  logic [31:0]               mask_table_rdata;
  logic [7:0]                mask_f_csb0;
  logic [7:0]                mask_f_web0;
  logic [7:0][3:0]           mask_f_wmask0;
  logic [7:0][7:0]           mask_f_addr0;
  logic [7:0][31:0]          mask_f_din0;
  logic [7:0]                mask_f_csb1;
  logic [7:0][7:0]           mask_f_addr1;
  logic [7:0]                mask_m_csb0;
  logic [7:0]                mask_m_web0;
  logic [7:0][3:0]           mask_m_wmask0;
  logic [7:0][7:0]           mask_m_addr0;
  logic [7:0][31:0]          mask_m_din0;
  logic [7:0]                mask_m_csb1;
  logic [7:0][7:0]           mask_m_addr1;
  logic [7:0][31:0]          mask_dout0;
  logic [7:0][31:0]          mask_dout1;
  logic [7:0][31:0]          mask_capture0;
  logic [7:0][31:0]          mask_capture1;
  logic [3:0]                mask_valid;
  logic [3:0]                mask_engine;
  logic [3:0][2:0]           mask_beat;
  logic [3:0][BEAT_BITS-1:0] mask_data;
  logic                      sequencer_busy;

  zrf_mask_seq u_mask_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .frame_start      (frame_start),
    .frame_abort      (frame_abort),
    .slot_valid       (slot_valid),
    .slot_class       (slot_class),
    .table_req        (table_req),
    .table_write      (table_write),
    .table_sel        (table_sel),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_wmask      (table_wmask),
    .mask_table_rdata (mask_table_rdata),
    .f_csb0           (mask_f_csb0),
    .f_web0           (mask_f_web0),
    .f_wmask0         (mask_f_wmask0),
    .f_addr0          (mask_f_addr0),
    .f_din0           (mask_f_din0),
    .f_csb1           (mask_f_csb1),
    .f_addr1          (mask_f_addr1),
    .m_dout0          (mask_dout0),
    .m_dout1          (mask_dout1),
    .capture0         (mask_capture0),
    .capture1         (mask_capture1),
    .mask_valid       (mask_valid),
    .mask_engine      (mask_engine),
    .mask_beat        (mask_beat),
    .mask_data        (mask_data),
    .busy             (sequencer_busy)
  );

  // quads
  logic [3:0][ENGINES-1:0]                  q_res_valid;
  logic [3:0][ENGINES-1:0][RESULT_BITS-1:0] q_res_data;

  zrf_quad u_quad0 (
    .core_clk    (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0*QUAD_CHAINS +: QUAD_CHAINS]),
    .scan_out    (scan_out[0*QUAD_CHAINS +: QUAD_CHAINS]),
    .ring_load   (ring_load[0]),
    .ring_sl0    (ring_sl0[0]),
    .ring_sl1    (ring_sl1[0]),
    .ring_sl2    (ring_sl2[0]),
    .ring_sl3    (ring_sl3[0]),
    .trk_load    (trk_load[0]),
    .trk_valid   (q_trk_valid[0]),
    .trk_phi     (q_trk_phi[0]),
    .trk_off     (q_trk_off[0]),
    .trk_tag     (q_trk_tag[0]),
    .mask_valid  (mask_valid[0]),
    .mask_engine (mask_engine[0]),
    .mask_beat   (mask_beat[0]),
    .mask_data   (mask_data[0]),
    .res_valid   (q_res_valid[0]),
    .res_data    (q_res_data[0])
  );

  zrf_quad u_quad1 (
    .core_clk    (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1*QUAD_CHAINS +: QUAD_CHAINS]),
    .scan_out    (scan_out[1*QUAD_CHAINS +: QUAD_CHAINS]),
    .ring_load   (ring_load[1]),
    .ring_sl0    (ring_sl0[1]),
    .ring_sl1    (ring_sl1[1]),
    .ring_sl2    (ring_sl2[1]),
    .ring_sl3    (ring_sl3[1]),
    .trk_load    (trk_load[1]),
    .trk_valid   (q_trk_valid[1]),
    .trk_phi     (q_trk_phi[1]),
    .trk_off     (q_trk_off[1]),
    .trk_tag     (q_trk_tag[1]),
    .mask_valid  (mask_valid[1]),
    .mask_engine (mask_engine[1]),
    .mask_beat   (mask_beat[1]),
    .mask_data   (mask_data[1]),
    .res_valid   (q_res_valid[1]),
    .res_data    (q_res_data[1])
  );

  zrf_quad u_quad2 (
    .core_clk    (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*QUAD_CHAINS +: QUAD_CHAINS]),
    .scan_out    (scan_out[2*QUAD_CHAINS +: QUAD_CHAINS]),
    .ring_load   (ring_load[2]),
    .ring_sl0    (ring_sl0[2]),
    .ring_sl1    (ring_sl1[2]),
    .ring_sl2    (ring_sl2[2]),
    .ring_sl3    (ring_sl3[2]),
    .trk_load    (trk_load[2]),
    .trk_valid   (q_trk_valid[2]),
    .trk_phi     (q_trk_phi[2]),
    .trk_off     (q_trk_off[2]),
    .trk_tag     (q_trk_tag[2]),
    .mask_valid  (mask_valid[2]),
    .mask_engine (mask_engine[2]),
    .mask_beat   (mask_beat[2]),
    .mask_data   (mask_data[2]),
    .res_valid   (q_res_valid[2]),
    .res_data    (q_res_data[2])
  );

  zrf_quad u_quad3 (
    .core_clk    (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*QUAD_CHAINS +: QUAD_CHAINS]),
    .scan_out    (scan_out[3*QUAD_CHAINS +: QUAD_CHAINS]),
    .ring_load   (ring_load[3]),
    .ring_sl0    (ring_sl0[3]),
    .ring_sl1    (ring_sl1[3]),
    .ring_sl2    (ring_sl2[3]),
    .ring_sl3    (ring_sl3[3]),
    .trk_load    (trk_load[3]),
    .trk_valid   (q_trk_valid[3]),
    .trk_phi     (q_trk_phi[3]),
    .trk_off     (q_trk_off[3]),
    .trk_tag     (q_trk_tag[3]),
    .mask_valid  (mask_valid[3]),
    .mask_engine (mask_engine[3]),
    .mask_beat   (mask_beat[3]),
    .mask_data   (mask_data[3]),
    .res_valid   (q_res_valid[3]),
    .res_data    (q_res_data[3])
  );

  // scan chains of the top are stitched after placement
  assign scan_out[SCAN_CHAINS-1:4*QUAD_CHAINS] = '0;

  // results
  logic merge_busy;

  zrf_result_merge u_result_merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .q_res_valid (q_res_valid),
    .q_res_data  (q_res_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .busy        (merge_busy)
  );

  // AHB port and registers
  logic            bridge_req;
  logic [15:0]     bridge_addr;
  logic            bridge_write;
  logic [2:0]      bridge_size;
  logic [31:0]     bridge_wdata;
  logic            bridge_ack;
  logic [31:0]     bridge_rdata;
  logic            bridge_error;
  logic            datapath_idle;
  logic            bist_start;
  logic            bist_busy;
  logic            bist_done;
  logic [8:0]      bist_fail;
  logic [8:0][8:0] bist_fail_addr;

  assign datapath_idle = !frame_busy && !sequencer_busy && !merge_busy;

  zrf_ahb u_ahb (
    .fab_clk       (fabric_clk),
    .fab_rst_n     (fab_rst_n),
    .core_rst_n    (core_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .bridge_req    (bridge_req),
    .bridge_addr   (bridge_addr),
    .bridge_write  (bridge_write),
    .bridge_size   (bridge_size),
    .bridge_wdata  (bridge_wdata),
    .bridge_ack    (bridge_ack),
    .bridge_rdata  (bridge_rdata),
    .bridge_error  (bridge_error)
  );

  zrf_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .bridge_req       (bridge_req),
    .bridge_addr      (bridge_addr),
    .bridge_write     (bridge_write),
    .bridge_size      (bridge_size),
    .bridge_wdata     (bridge_wdata),
    .bridge_ack       (bridge_ack),
    .bridge_rdata     (bridge_rdata),
    .bridge_error     (bridge_error),
    .run              (run),
    .datapath_idle    (datapath_idle),
    .drop_add         (drop_add),
    .frame_abort      (frame_abort),
    .table_req        (table_req),
    .table_write      (table_write),
    .table_sel        (table_sel),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_wmask      (table_wmask),
    .mask_table_rdata (mask_table_rdata),
    .off_csb0         (off_f_csb0),
    .off_web0         (off_f_web0),
    .off_wmask0       (off_f_wmask0),
    .off_addr0        (off_f_addr0),
    .off_din0         (off_f_din0),
    .off_dout0        (off_dout0),
    .off_capture0     (off_capture0),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_addr   (bist_fail_addr)
  );

  // memory BIST
  logic            bist_select;
  logic            bist_clear;
  logic            bist_op_valid;
  logic            bist_op_write;
  logic            bist_op_read;
  logic [8:0]      bist_op_addr;
  logic [31:0]     bist_op_data;
  logic [8:0]      collar_fail;
  logic [8:0][8:0] collar_fail_addr;

  zrf_bist u_bist (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (bist_start),
    .busy             (bist_busy),
    .done             (bist_done),
    .select           (bist_select),
    .op_valid         (bist_op_valid),
    .op_write         (bist_op_write),
    .op_read          (bist_op_read),
    .op_addr          (bist_op_addr),
    .op_data          (bist_op_data),
    .clear            (bist_clear),
    .collar_fail      (collar_fail),
    .collar_fail_addr (collar_fail_addr),
    .fail             (bist_fail),
    .fail_addr        (bist_fail_addr)
  );

  // offset table
  zrf_bist_collar #(
    .ADDR_BITS (9)
  ) u_collar_offset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .select    (bist_select),
    .clear     (bist_clear),
    .op_valid  (bist_op_valid),
    .op_write  (bist_op_write),
    .op_read   (bist_op_read),
    .op_addr   (bist_op_addr),
    .op_data   (bist_op_data),
    .f_csb0    (off_f_csb0),
    .f_web0    (off_f_web0),
    .f_wmask0  (off_f_wmask0),
    .f_addr0   (off_f_addr0),
    .f_din0    (off_f_din0),
    .f_csb1    (off_f_csb1),
    .f_addr1   (off_f_addr1),
    .m_csb0    (off_m_csb0),
    .m_web0    (off_m_web0),
    .m_wmask0  (off_m_wmask0),
    .m_addr0   (off_m_addr0),
    .m_din0    (off_m_din0),
    .m_csb1    (off_m_csb1),
    .m_addr1   (off_m_addr1),
    .capture0  (off_capture0),
    .capture1  (off_capture1),
    .fail      (collar_fail[8]),
    .fail_addr (collar_fail_addr[8])
  );

  zrf_sram_512x32 u_offset_table (
    .clk    (clk),
    .csb0   (off_m_csb0),
    .web0   (off_m_web0),
    .wmask0 (off_m_wmask0),
    .addr0  (off_m_addr0),
    .din0   (off_m_din0),
    .dout0  (off_dout0),
    .csb1   (off_m_csb1),
    .addr1  (off_m_addr1),
    .dout1  (off_dout1)
  );

  // mask tables, macro index 2q+m

  zrf_bist_collar #(
    .ADDR_BITS (8)
  ) u_collar_mask_q0_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .select    (bist_select),
    .clear     (bist_clear),
    .op_valid  (bist_op_valid),
    .op_write  (bist_op_write),
    .op_read   (bist_op_read),
    .op_addr   (bist_op_addr),
    .op_data   (bist_op_data),
    .f_csb0    (mask_f_csb0[0]),
    .f_web0    (mask_f_web0[0]),
    .f_wmask0  (mask_f_wmask0[0]),
    .f_addr0   (mask_f_addr0[0]),
    .f_din0    (mask_f_din0[0]),
    .f_csb1    (mask_f_csb1[0]),
    .f_addr1   (mask_f_addr1[0]),
    .m_csb0    (mask_m_csb0[0]),
    .m_web0    (mask_m_web0[0]),
    .m_wmask0  (mask_m_wmask0[0]),
    .m_addr0   (mask_m_addr0[0]),
    .m_din0    (mask_m_din0[0]),
    .m_csb1    (mask_m_csb1[0]),
    .m_addr1   (mask_m_addr1[0]),
    .capture0  (mask_capture0[0]),
    .capture1  (mask_capture1[0]),
    .fail      (collar_fail[0]),
    .fail_addr (collar_fail_addr[0])
  );

  zrf_sram_256x32 u_mask_q0_a (
    .clk    (clk),
    .csb0   (mask_m_csb0[0]),
    .web0   (mask_m_web0[0]),
    .wmask0 (mask_m_wmask0[0]),
    .addr0  (mask_m_addr0[0]),
    .din0   (mask_m_din0[0]),
    .dout0  (mask_dout0[0]),
    .csb1   (mask_m_csb1[0]),
    .addr1  (mask_m_addr1[0]),
    .dout1  (mask_dout1[0])
  );

  zrf_bist_collar #(
    .ADDR_BITS (8)
  ) u_collar_mask_q0_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .select    (bist_select),
    .clear     (bist_clear),
    .op_valid  (bist_op_valid),
    .op_write  (bist_op_write),
    .op_read   (bist_op_read),
    .op_addr   (bist_op_addr),
    .op_data   (bist_op_data),
    .f_csb0    (mask_f_csb0[1]),
    .f_web0    (mask_f_web0[1]),
    .f_wmask0  (mask_f_wmask0[1]),
    .f_addr0   (mask_f_addr0[1]),
    .f_din0    (mask_f_din0[1]),
    .f_csb1    (mask_f_csb1[1]),
    .f_addr1   (mask_f_addr1[1]),
    .m_csb0    (mask_m_csb0[1]),
    .m_web0    (mask_m_web0[1]),
    .m_wmask0  (mask_m_wmask0[1]),
    .m_addr0   (mask_m_addr0[1]),
    .m_din0    (mask_m_din0[1]),
    .m_csb1    (mask_m_csb1[1]),
    .m_addr1   (mask_m_addr1[1]),
    .capture0  (mask_capture0[1]),
    .capture1  (mask_capture1[1]),
    .fail      (collar_fail[1]),
    .fail_addr (collar_fail_addr[1])
  );

  zrf_sram_256x32 u_mask_q0_b (
    .clk    (clk),
    .csb0   (mask_m_csb0[1]),
    .web0   (mask_m_web0[1]),
    .wmask0 (mask_m_wmask0[1]),
    .addr0  (mask_m_addr0[1]),
    .din0   (mask_m_din0[1]),
    .dout0  (mask_dout0[1]),
    .csb1   (mask_m_csb1[1]),
    .addr1  (mask_m_addr1[1]),
    .dout1  (mask_dout1[1])
  );

  zrf_bist_collar #(
    .ADDR_BITS (8)
  ) u_collar_mask_q1_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .select    (bist_select),
    .clear     (bist_clear),
    .op_valid  (bist_op_valid),
    .op_write  (bist_op_write),
    .op_read   (bist_op_read),
    .op_addr   (bist_op_addr),
    .op_data   (bist_op_data),
    .f_csb0    (mask_f_csb0[2]),
    .f_web0    (mask_f_web0[2]),
    .f_wmask0  (mask_f_wmask0[2]),
    .f_addr0   (mask_f_addr0[2]),
    .f_din0    (mask_f_din0[2]),
    .f_csb1    (mask_f_csb1[2]),
    .f_addr1   (mask_f_addr1[2]),
    .m_csb0    (mask_m_csb0[2]),
    .m_web0    (mask_m_web0[2]),
    .m_wmask0  (mask_m_wmask0[2]),
    .m_addr0   (mask_m_addr0[2]),
    .m_din0    (mask_m_din0[2]),
    .m_csb1    (mask_m_csb1[2]),
    .m_addr1   (mask_m_addr1[2]),
    .capture0  (mask_capture0[2]),
    .capture1  (mask_capture1[2]),
    .fail      (collar_fail[2]),
    .fail_addr (collar_fail_addr[2])
  );

  zrf_sram_256x32 u_mask_q1_a (
    .clk    (clk),
    .csb0   (mask_m_csb0[2]),
    .web0   (mask_m_web0[2]),
    .wmask0 (mask_m_wmask0[2]),
    .addr0  (mask_m_addr0[2]),
    .din0   (mask_m_din0[2]),
    .dout0  (mask_dout0[2]),
    .csb1   (mask_m_csb1[2]),
    .addr1  (mask_m_addr1[2]),
    .dout1  (mask_dout1[2])
  );

  zrf_bist_collar #(
    .ADDR_BITS (8)
  ) u_collar_mask_q1_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .select    (bist_select),
    .clear     (bist_clear),
    .op_valid  (bist_op_valid),
    .op_write  (bist_op_write),
    .op_read   (bist_op_read),
    .op_addr   (bist_op_addr),
    .op_data   (bist_op_data),
    .f_csb0    (mask_f_csb0[3]),
    .f_web0    (mask_f_web0[3]),
    .f_wmask0  (mask_f_wmask0[3]),
    .f_addr0   (mask_f_addr0[3]),
    .f_din0    (mask_f_din0[3]),
    .f_csb1    (mask_f_csb1[3]),
    .f_addr1   (mask_f_addr1[3]),
    .m_csb0    (mask_m_csb0[3]),
    .m_web0    (mask_m_web0[3]),
    .m_wmask0  (mask_m_wmask0[3]),
    .m_addr0   (mask_m_addr0[3]),
    .m_din0    (mask_m_din0[3]),
    .m_csb1    (mask_m_csb1[3]),
    .m_addr1   (mask_m_addr1[3]),
    .capture0  (mask_capture0[3]),
    .capture1  (mask_capture1[3]),
    .fail      (collar_fail[3]),
    .fail_addr (collar_fail_addr[3])
  );

  zrf_sram_256x32 u_mask_q1_b (
    .clk    (clk),
    .csb0   (mask_m_csb0[3]),
    .web0   (mask_m_web0[3]),
    .wmask0 (mask_m_wmask0[3]),
    .addr0  (mask_m_addr0[3]),
    .din0   (mask_m_din0[3]),
    .dout0  (mask_dout0[3]),
    .csb1   (mask_m_csb1[3]),
    .addr1  (mask_m_addr1[3]),
    .dout1  (mask_dout1[3])
  );

  zrf_bist_collar #(
    .ADDR_BITS (8)
  ) u_collar_mask_q2_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .select    (bist_select),
    .clear     (bist_clear),
    .op_valid  (bist_op_valid),
    .op_write  (bist_op_write),
    .op_read   (bist_op_read),
    .op_addr   (bist_op_addr),
    .op_data   (bist_op_data),
    .f_csb0    (mask_f_csb0[4]),
    .f_web0    (mask_f_web0[4]),
    .f_wmask0  (mask_f_wmask0[4]),
    .f_addr0   (mask_f_addr0[4]),
    .f_din0    (mask_f_din0[4]),
    .f_csb1    (mask_f_csb1[4]),
    .f_addr1   (mask_f_addr1[4]),
    .m_csb0    (mask_m_csb0[4]),
    .m_web0    (mask_m_web0[4]),
    .m_wmask0  (mask_m_wmask0[4]),
    .m_addr0   (mask_m_addr0[4]),
    .m_din0    (mask_m_din0[4]),
    .m_csb1    (mask_m_csb1[4]),
    .m_addr1   (mask_m_addr1[4]),
    .capture0  (mask_capture0[4]),
    .capture1  (mask_capture1[4]),
    .fail      (collar_fail[4]),
    .fail_addr (collar_fail_addr[4])
  );

  zrf_sram_256x32 u_mask_q2_a (
    .clk    (clk),
    .csb0   (mask_m_csb0[4]),
    .web0   (mask_m_web0[4]),
    .wmask0 (mask_m_wmask0[4]),
    .addr0  (mask_m_addr0[4]),
    .din0   (mask_m_din0[4]),
    .dout0  (mask_dout0[4]),
    .csb1   (mask_m_csb1[4]),
    .addr1  (mask_m_addr1[4]),
    .dout1  (mask_dout1[4])
  );

  zrf_bist_collar #(
    .ADDR_BITS (8)
  ) u_collar_mask_q2_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .select    (bist_select),
    .clear     (bist_clear),
    .op_valid  (bist_op_valid),
    .op_write  (bist_op_write),
    .op_read   (bist_op_read),
    .op_addr   (bist_op_addr),
    .op_data   (bist_op_data),
    .f_csb0    (mask_f_csb0[5]),
    .f_web0    (mask_f_web0[5]),
    .f_wmask0  (mask_f_wmask0[5]),
    .f_addr0   (mask_f_addr0[5]),
    .f_din0    (mask_f_din0[5]),
    .f_csb1    (mask_f_csb1[5]),
    .f_addr1   (mask_f_addr1[5]),
    .m_csb0    (mask_m_csb0[5]),
    .m_web0    (mask_m_web0[5]),
    .m_wmask0  (mask_m_wmask0[5]),
    .m_addr0   (mask_m_addr0[5]),
    .m_din0    (mask_m_din0[5]),
    .m_csb1    (mask_m_csb1[5]),
    .m_addr1   (mask_m_addr1[5]),
    .capture0  (mask_capture0[5]),
    .capture1  (mask_capture1[5]),
    .fail      (collar_fail[5]),
    .fail_addr (collar_fail_addr[5])
  );

  zrf_sram_256x32 u_mask_q2_b (
    .clk    (clk),
    .csb0   (mask_m_csb0[5]),
    .web0   (mask_m_web0[5]),
    .wmask0 (mask_m_wmask0[5]),
    .addr0  (mask_m_addr0[5]),
    .din0   (mask_m_din0[5]),
    .dout0  (mask_dout0[5]),
    .csb1   (mask_m_csb1[5]),
    .addr1  (mask_m_addr1[5]),
    .dout1  (mask_dout1[5])
  );

  zrf_bist_collar #(
    .ADDR_BITS (8)
  ) u_collar_mask_q3_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .select    (bist_select),
    .clear     (bist_clear),
    .op_valid  (bist_op_valid),
    .op_write  (bist_op_write),
    .op_read   (bist_op_read),
    .op_addr   (bist_op_addr),
    .op_data   (bist_op_data),
    .f_csb0    (mask_f_csb0[6]),
    .f_web0    (mask_f_web0[6]),
    .f_wmask0  (mask_f_wmask0[6]),
    .f_addr0   (mask_f_addr0[6]),
    .f_din0    (mask_f_din0[6]),
    .f_csb1    (mask_f_csb1[6]),
    .f_addr1   (mask_f_addr1[6]),
    .m_csb0    (mask_m_csb0[6]),
    .m_web0    (mask_m_web0[6]),
    .m_wmask0  (mask_m_wmask0[6]),
    .m_addr0   (mask_m_addr0[6]),
    .m_din0    (mask_m_din0[6]),
    .m_csb1    (mask_m_csb1[6]),
    .m_addr1   (mask_m_addr1[6]),
    .capture0  (mask_capture0[6]),
    .capture1  (mask_capture1[6]),
    .fail      (collar_fail[6]),
    .fail_addr (collar_fail_addr[6])
  );

  zrf_sram_256x32 u_mask_q3_a (
    .clk    (clk),
    .csb0   (mask_m_csb0[6]),
    .web0   (mask_m_web0[6]),
    .wmask0 (mask_m_wmask0[6]),
    .addr0  (mask_m_addr0[6]),
    .din0   (mask_m_din0[6]),
    .dout0  (mask_dout0[6]),
    .csb1   (mask_m_csb1[6]),
    .addr1  (mask_m_addr1[6]),
    .dout1  (mask_dout1[6])
  );

  zrf_bist_collar #(
    .ADDR_BITS (8)
  ) u_collar_mask_q3_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .select    (bist_select),
    .clear     (bist_clear),
    .op_valid  (bist_op_valid),
    .op_write  (bist_op_write),
    .op_read   (bist_op_read),
    .op_addr   (bist_op_addr),
    .op_data   (bist_op_data),
    .f_csb0    (mask_f_csb0[7]),
    .f_web0    (mask_f_web0[7]),
    .f_wmask0  (mask_f_wmask0[7]),
    .f_addr0   (mask_f_addr0[7]),
    .f_din0    (mask_f_din0[7]),
    .f_csb1    (mask_f_csb1[7]),
    .f_addr1   (mask_f_addr1[7]),
    .m_csb0    (mask_m_csb0[7]),
    .m_web0    (mask_m_web0[7]),
    .m_wmask0  (mask_m_wmask0[7]),
    .m_addr0   (mask_m_addr0[7]),
    .m_din0    (mask_m_din0[7]),
    .m_csb1    (mask_m_csb1[7]),
    .m_addr1   (mask_m_addr1[7]),
    .capture0  (mask_capture0[7]),
    .capture1  (mask_capture1[7]),
    .fail      (collar_fail[7]),
    .fail_addr (collar_fail_addr[7])
  );

  zrf_sram_256x32 u_mask_q3_b (
    .clk    (clk),
    .csb0   (mask_m_csb0[7]),
    .web0   (mask_m_web0[7]),
    .wmask0 (mask_m_wmask0[7]),
    .addr0  (mask_m_addr0[7]),
    .din0   (mask_m_din0[7]),
    .dout0  (mask_dout0[7]),
    .csb1   (mask_m_csb1[7]),
    .addr1  (mask_m_addr1[7]),
    .dout1  (mask_dout1[7])
  );

endmodule
