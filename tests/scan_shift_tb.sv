// ============================================================================
// scan_shift_tb.sv   shift test through every scan chain of a netlist
// ============================================================================
`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS, LONGEST, LENGTH, OUT_INVERTED and check_flops, written by the chain trace
  `include "scan_chains.svh"

  localparam int  EXTRA     = 64;
  localparam int  EDGES     = LONGEST + EXTRA;
  localparam real PERIOD_NS = 10.0;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        clk_reg  = 1'b0;
  logic [31:0] scan_in  = '0;
  wire  [31:0] scan_out;

  // Functional inputs stay open: in shift mode no flop reads its D pin.
  buddleia_ecc dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2) clk_core = ~clk_core;
  always #(PERIOD_NS / 2) clk_reg  = ~clk_reg;

  // ==========================================================================
  // Pattern and checks
  // ==========================================================================

  bit pattern [CHAINS][EDGES];
  int compared [CHAINS];
  int wrong    [CHAINS];
  int flop_errors;

  task automatic check_flop(input int chain, input int position, input bit inverted,
                            input int edges, input logic value);
    logic expected;
    expected = ~(pattern[chain][edges - 1 - position] ^ inverted);
    if (value !== expected) begin
      if (flop_errors < 10) begin
        $display("scan: chain %0d position %0d holds %b, expected %b", chain, position, value, expected);
      end
      flop_errors++;
    end
  endtask

  initial begin
    int   passed;
    logic expected;

    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < EDGES; t++) begin
        pattern[c][t] = $urandom_range(0, 1);
      end
    end

    // Inputs change at the falling edge, outputs are read just before the
    // rising one.
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = pattern[c][0];
    end
    for (int t = 0; t <= EDGES; t++) begin
      #(PERIOD_NS / 2 - 0.5);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= LENGTH[c]) begin
          expected = pattern[c][t - LENGTH[c]] ^ OUT_INVERTED[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            if (wrong[c] < 3) begin
              $display("scan: chain %0d edge %0d: scan_out %b, expected %b", c, t, scan_out[c], expected);
            end
            wrong[c]++;
          end
        end
      end
      if (t == EDGES) begin
        break;
      end
      #(PERIOD_NS / 2 + 0.5);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = (t + 1 < EDGES) ? pattern[c][t + 1] : 1'b0;
      end
    end

    check_flops(EDGES);

    // ========================================================================
    // Summary
    // ========================================================================

    passed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %2d: %4d flops, %4d bits compared, %0d wrong", c, LENGTH[c], compared[c], wrong[c]);
      if (wrong[c] != 0 || compared[c] == 0) begin
        $error("scan: chain %0d shifts wrongly", c);
      end else begin
        passed++;
      end
    end
    if (flop_errors != 0) begin
      $error("scan: %0d flops hold the wrong bit after %0d edges", flop_errors, EDGES);
    end else begin
      $display("scan: every flop holds its bit after %0d edges", EDGES);
      passed++;
    end
    $display("scan: %0d passed, %0d failed", passed, CHAINS + 1 - passed);
    $finish;
  end

endmodule
