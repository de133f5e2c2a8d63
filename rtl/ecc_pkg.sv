// ============================================================================
// ecc_pkg.sv   code constants, field layouts and GF(2^8) arithmetic
// ============================================================================
package ecc_pkg;

  // ==========================================================================
  // Command ops and line classes
  // ==========================================================================
  localparam logic [1:0] OP_READ             = 2'd0;
  localparam logic [1:0] OP_WRITE            = 2'd1;
  localparam logic [1:0] OP_MERGE            = 2'd2;

  localparam logic [1:0] CLASS_CLEAN         = 2'd0;
  localparam logic [1:0] CLASS_CORRECTED     = 2'd1;
  localparam logic [1:0] CLASS_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] CLASS_ADDRESS_ERROR = 2'd3;

  // ==========================================================================
  // Expected queue entry
  // ==========================================================================
  typedef struct packed {
    logic        merge;
    logic [7:0]  tag;
    logic [5:0]  slot;
    logic [31:0] address;
  } expect_entry_t;

  localparam int EXPECT_ENTRY_WIDTH = $bits(expect_entry_t);

  // Line address A = {rank, bank group, bank, row, column[10:4]}
  function automatic logic [31:0] line_address(input logic [1:0]  rank,
                                               input logic [2:0]  bank_group,
                                               input logic [1:0]  bank,
                                               input logic [17:0] row,
                                               input logic [6:0]  column);
    return {rank, bank_group, bank, row, column};
  endfunction

  // ==========================================================================
  // GF(2^8), polynomial 0x11D
  // ==========================================================================
  localparam logic [7:0] ALPHA [11] = '{
    8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'h1d, 8'h3a, 8'h74
  };

  // 1 / (alpha^8 + alpha^9) = 1 / 0x27
  localparam logic [7:0] CHECK_DIVISOR_INVERSE = 8'h8a;

  function automatic logic [7:0] gf_times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
  endfunction

  // Meant for a constant factor, so that synthesis reduces it to an XOR network
  function automatic logic [7:0] gf_multiply(input logic [7:0] value, input logic [7:0] factor);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'h00;
    term = value;
    for (int k = 0; k < 8; k++) begin
      if (factor[k]) begin
        product = product ^ term;
      end
      term = gf_times_alpha(term);
    end
    return product;
  endfunction

  // ==========================================================================
  // Check symbols
  // ==========================================================================
  // c8 = sum over i in {0..7, 10} of c_i * (alpha^i + alpha^9) / (alpha^8 + alpha^9)
  // c9 = sum over the same i of c_i * (1 + that factor)
  function automatic logic [7:0] check8_factor(input logic [3:0] position);
    return gf_multiply(ALPHA[position] ^ ALPHA[9], CHECK_DIVISOR_INVERSE);
  endfunction

  function automatic logic [7:0] check9_factor(input logic [3:0] position);
    return check8_factor(position) ^ 8'h01;
  endfunction

  // Poison constant of codeword k (0..7), added to both check symbols
  function automatic logic [7:0] poison_constant(input int codeword);
    return 8'(codeword + 1);
  endfunction

  // ==========================================================================
  // Address hash
  // ==========================================================================
  // Column j has two bits: 8*(j mod 8) + (j div 8) and
  // 8*((j + 1 + (j div 8)) mod 8) + 4 + (j div 8), so the hash is a wiring.
  // Codewords 0-3 take the low 32 bits of the hash, codewords 4-7 the high.
  localparam logic [63:0] HASH_COLUMN [32] = '{
    64'h0000000000001001, 64'h0000000000100100, 64'h0000000010010000, 64'h0000001001000000,
    64'h0000100100000000, 64'h0010010000000000, 64'h1001000000000000, 64'h0100000000000010,
    64'h0000000000200002, 64'h0000000020000200, 64'h0000002000020000, 64'h0000200002000000,
    64'h0020000200000000, 64'h2000020000000000, 64'h0002000000000020, 64'h0200000000002000,
    64'h0000000040000004, 64'h0000004000000400, 64'h0000400000040000, 64'h0040000004000000,
    64'h4000000400000000, 64'h0000040000000040, 64'h0004000000004000, 64'h0400000000400000,
    64'h0000008000000008, 64'h0000800000000800, 64'h0080000000080000, 64'h8000000008000000,
    64'h0000000800000080, 64'h0000080000008000, 64'h0008000000800000, 64'h0800000080000000
  };

  function automatic logic [31:0] low_address_symbols(input logic [31:0] address);
    logic [31:0] symbols;
    symbols = 32'h0;
    for (int j = 0; j < 32; j++) begin
      symbols = symbols ^ ({32{address[j]}} & HASH_COLUMN[j][31:0]);
    end
    return symbols;
  endfunction

  function automatic logic [31:0] high_address_symbols(input logic [31:0] address);
    logic [31:0] symbols;
    symbols = 32'h0;
    for (int j = 0; j < 32; j++) begin
      symbols = symbols ^ ({32{address[j]}} & HASH_COLUMN[j][63:32]);
    end
    return symbols;
  endfunction

endpackage
