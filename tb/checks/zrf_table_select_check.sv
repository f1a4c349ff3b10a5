module zrf_table_select_check (
  input logic       clk,
  input logic       rst_n,
  input logic       table_finish,
  input logic       table_write,
  input logic [3:0] table_sel,
  input logic [2:0] table_macro_q
);

  // The constraints give the table read select three cycles to the read data
  // register, so a capture of mask table read data needs the select unchanged
  // at the two edges before it.
  property select_held;
    @(posedge clk) disable iff (!rst_n)
      (table_finish && !table_write && !table_sel[3]) |-> $stable(table_macro_q) && $past($stable(table_macro_q));
  endproperty

  assert property (select_held)
    else $error("mask table read data taken %s after its select changed, inside the three-cycle path",
                $stable(table_macro_q) ? "two edges" : "one edge");

endmodule

bind zrf_regs zrf_table_select_check u_table_select_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .table_finish  (table_finish),
  .table_write   (table_write),
  .table_sel     (table_sel),
  .table_macro_q (u_mask_seq.table_macro_q)
);
