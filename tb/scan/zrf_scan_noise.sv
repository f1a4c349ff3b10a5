`timescale 1ns / 1ps

module zrf_scan_noise #(
  parameter int PINS = 1
) (
  input  logic            clk,
  output logic [PINS-1:0] noise
);

  logic [63:0] state;

  // A new value at both clock edges, so that a pin also changes in the same
  // step as the edge, which is what a hold miss looks like without delays.
  // Half the values are X, the rest 0 or 1.
  initial begin
    state = 64'h2545_f491_4f6c_dd1d;
    $display("scan noise: %0d pins driven", PINS);
    forever begin
      for (int pin = 0; pin < PINS; pin++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        noise[pin] = state[1] ? 1'bx : state[0];
      end
      @(clk);
    end
  end

endmodule
