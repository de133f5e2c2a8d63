// ============================================================================
// ecc_decode_lane.sv   syndromes, locate and correct for one codeword
// ============================================================================
module ecc_decode_lane
  import ecc_pkg::*;
(
  input  logic        syndrome_clk,
  input  logic        locate_clk,
  input  logic        correct_clk,
  input  logic [79:0] codeword,
  input  logic [7:0]  address_symbol,
  output logic [9:0]  device,
  output logic        address_error,
  output logic        uncorrectable,
  output logic [63:0] data
);

  // ==========================================================================
  // Syndromes
  // ==========================================================================
  logic [7:0]  syndrome0;
  logic [7:0]  syndrome1;
  logic [7:0]  syndrome0_q;
  logic [7:0]  syndrome1_q;
  logic [63:0] syndrome_data_q;

  always_comb begin
    syndrome0 = address_symbol;
    syndrome1 = gf_multiply(address_symbol, ALPHA[10]);
    for (int i = 0; i < 10; i++) begin
      syndrome0 = syndrome0 ^ codeword[8*i +: 8];
      syndrome1 = syndrome1 ^ gf_multiply(codeword[8*i +: 8], ALPHA[i]);
    end
  end

  always_ff @(posedge syndrome_clk) begin
    syndrome0_q     <= syndrome0;
    syndrome1_q     <= syndrome1;
    syndrome_data_q <= codeword[63:0];
  end

  // ==========================================================================
  // Locate
  // ==========================================================================
  // S1 is compared with alpha^j * S0 for every position, so no divider is
  // needed. With S0 nonzero at most one position matches.
  logic [10:0] match;
  logic        syndrome0_nonzero;
  logic        syndrome1_nonzero;
  logic        located;
  logic [9:0]  device_q;
  logic        address_error_q;
  logic        uncorrectable_q;
  logic [7:0]  magnitude_q;
  logic [63:0] located_data_q;

  always_comb begin
    for (int j = 0; j < 11; j++) begin
      match[j] = (syndrome1_q == gf_multiply(syndrome0_q, ALPHA[j]));
    end
  end

  assign syndrome0_nonzero = |syndrome0_q;
  assign syndrome1_nonzero = |syndrome1_q;
  assign located           = syndrome0_nonzero & (|match);

  always_ff @(posedge locate_clk) begin
    device_q        <= {10{syndrome0_nonzero}} & match[9:0];
    address_error_q <= syndrome0_nonzero & match[10];
    uncorrectable_q <= (syndrome0_nonzero | syndrome1_nonzero) & ~located;
    magnitude_q     <= syndrome0_q;
    located_data_q  <= syndrome_data_q;
  end

  assign device        = device_q;
  assign address_error = address_error_q;
  assign uncorrectable = uncorrectable_q;

  // ==========================================================================
  // Correct
  // ==========================================================================
  logic [63:0] corrected_q;

  always_ff @(posedge correct_clk) begin
    for (int i = 0; i < 8; i++) begin
      corrected_q[8*i +: 8] <= located_data_q[8*i +: 8] ^ ({8{device_q[i]}} & magnitude_q);
    end
  end

  assign data = corrected_q;

endmodule
