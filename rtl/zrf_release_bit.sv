module zrf_release_bit #(
  parameter bit VALUE = 1'b0
) (
  input  logic select,
  input  logic data_in,
  output logic data_out
);

  logic high;
  logic low;

  // The bit is the tie output that the gate takes. Both cells are kept, so
  // that a later release changes the bit by moving that one connection.
  (* dont_touch = "true" *)
  sky130_fd_sc_hd__conb_1 u_tie (
    .HI (high),
    .LO (low)
  );

  (* dont_touch = "true" *)
  sky130_fd_sc_hd__a21o_1 u_gate (
    .A1 (select),
    .A2 (VALUE ? high : low),
    .B1 (data_in),
    .X  (data_out)
  );

endmodule
