module zrf_bridge_latency_monitor (
  input logic        fab_clk,
  input logic        core_clk,
  input logic        fab_rst_n,
  input logic        core_rst_n,
  input logic        transfer,
  input logic        hwrite,
  input logic [15:0] haddr,
  input logic [31:0] hwdata,
  input logic [31:0] hrdata,
  input logic        hreadyout,
  input logic        hresp,
  input logic [2:0]  fabric_state,
  input logic        response_error,
  input logic        core_in_reset,
  input logic        request_start,
  input logic        response_load,
  input logic        bridge_error,
  input logic        accept,
  input logic        table_ok,
  input logic        table_finish
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [2:0] DATA = 3'b010;

  // Each line is one event, stamped in picoseconds. The flops of the bridge take
  // their inputs at the same edges, so the values read here are those before the edge.
  // Core edges are listed during data phases, so that edges can be counted between events.
  bit in_data_phase = 1'b0;

  function automatic longint stamp();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  always @(posedge fab_clk) begin
    if (fab_rst_n === 1'b1) begin
      if (in_data_phase && hreadyout === 1'b1) begin
        $display("LATENCY end %0d %0b %h", stamp(), hresp, hrdata);
        in_data_phase = 1'b0;
      end
      if (transfer === 1'b1) begin
        $display("LATENCY address %0d %0d %0b %0b %h", stamp(), fabric_state, response_error, hwrite, haddr);
        in_data_phase = 1'b1;
      end
      if (fabric_state === DATA) $display("LATENCY data %0d %0b %h", stamp(), core_in_reset, hwdata);
      if (request_start === 1'b1) $display("LATENCY launch %0d", stamp());
      if (response_load === 1'b1) $display("LATENCY response %0d %0b", stamp(), bridge_error);
    end
  end

  always @(posedge core_clk) begin
    if (in_data_phase) $display("LATENCY core %0d", stamp());
    if (accept === 1'b1) $display("LATENCY access %0d %0b", stamp(), table_ok);
    if (table_finish === 1'b1) $display("LATENCY table_ack %0d", stamp());
  end

  // resets
  always @(negedge fab_rst_n) begin
    $display("LATENCY fabric_reset %0d", stamp());
    in_data_phase = 1'b0;
  end

  always @(negedge core_rst_n) $display("LATENCY core_reset %0d", stamp());

endmodule

bind zrf_top zrf_bridge_latency_monitor u_bridge_latency_monitor (
  .fab_clk        (fabric_clk),
  .core_clk       (clk),
  .fab_rst_n      (fab_rst_n),
  .core_rst_n     (core_rst_n),
  .transfer       (u_ahb.transfer),
  .hwrite         (ahb_hwrite),
  .haddr          (ahb_haddr),
  .hwdata         (ahb_hwdata),
  .hrdata         (ahb_hrdata),
  .hreadyout      (ahb_hreadyout),
  .hresp          (ahb_hresp),
  .fabric_state   (u_ahb.state_q),
  .response_error (u_ahb.error_q),
  .core_in_reset  (u_ahb.core_in_reset),
  .request_start  (u_ahb.request_start),
  .response_load  (u_ahb.response_load),
  .bridge_error   (bridge_error),
  .accept         (u_regs.accept),
  .table_ok       (u_regs.table_ok),
  .table_finish   (u_regs.table_finish)
);
