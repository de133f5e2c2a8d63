// ============================================================================
// ecc_encode_lane.sv   check symbols for one codeword
// ============================================================================
module ecc_encode_lane
  import ecc_pkg::*;
(
  input  logic        clk,
  input  logic [63:0] data,
  input  logic [7:0]  address_symbol,
  input  logic [7:0]  poison_pattern,
  output logic [79:0] codeword
);

  // ==========================================================================
  // Check symbols
  // ==========================================================================
  logic [7:0] check8;
  logic [7:0] check9;

  always_comb begin
    check8 = gf_multiply(address_symbol, check8_factor(4'd10)) ^ poison_pattern;
    check9 = gf_multiply(address_symbol, check9_factor(4'd10)) ^ poison_pattern;
    for (int i = 0; i < 8; i++) begin
      check8 = check8 ^ gf_multiply(data[8*i +: 8], check8_factor(4'(i)));
      check9 = check9 ^ gf_multiply(data[8*i +: 8], check9_factor(4'(i)));
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  always_ff @(posedge clk) begin
    codeword <= {check9, check8, data};
  end

endmodule
