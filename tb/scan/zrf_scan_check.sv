`timescale 1ns / 1ps

module zrf_scan_check #(
  parameter int CHAINS = 8,
  parameter int LENGTH [CHAINS] = '{default: 0},
  parameter int EXTRA = 200
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  function automatic int longest();
    int result;
    result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result) begin
        result = LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + EXTRA;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [63:0]       state;
  int                errors [CHAINS];
  int                first_cycle [CHAINS];
  logic              first_expected [CHAINS];
  logic              first_seen [CHAINS];
  int                failed;

  initial begin
    if (CHAINS > 64) begin
      $fatal(1, "scan shift: at most 64 chains");
    end
    scan_in = '0;
    state = 64'h9e37_79b9_7f4a_7c15;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
    end

    // shift in on every chain, compare after each chain's length
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] > 0 && cycle >= LENGTH[chain]) begin
          if (scan_out[chain] !== sent[cycle - LENGTH[chain]][chain]) begin
            if (errors[chain] == 0) begin
              first_cycle[chain] = cycle;
              first_expected[chain] = sent[cycle - LENGTH[chain]][chain];
              first_seen[chain] = scan_out[chain];
            end
            errors[chain]++;
          end
        end
      end
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      sent[cycle] = state[CHAINS-1:0];
      scan_in = sent[cycle];
    end

    // one line a chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] == 0) begin
        $display("scan chain %0d: fail, not in the chain map", chain);
        failed++;
      end else if (errors[chain] == 0) begin
        $display("scan chain %0d: pass, %0d flops, %0d bits compared", chain, LENGTH[chain],
                 CYCLES - LENGTH[chain]);
      end else begin
        $display("scan chain %0d: fail, %0d flops, %0d of %0d bits wrong, first in cycle %0d (expected %b, got %b)",
                 chain, LENGTH[chain], errors[chain], CYCLES - LENGTH[chain], first_cycle[chain],
                 first_expected[chain], first_seen[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
