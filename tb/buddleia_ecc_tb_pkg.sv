// ============================================================================
// buddleia_ecc_tb_pkg.sv   reference code, hash and records for the testbench
// ============================================================================
`timescale 1ns / 1ps

package buddleia_ecc_tb_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [1:0]  OP_READ     = 2'd0;
  localparam logic [1:0]  OP_WRITE    = 2'd1;
  localparam logic [1:0]  OP_MERGE    = 2'd2;
  localparam logic [1:0]  OP_RESERVED = 2'd3;

  localparam logic [1:0]  CLASS_CLEAN         = 2'd0;
  localparam logic [1:0]  CLASS_CORRECTED     = 2'd1;
  localparam logic [1:0]  CLASS_UNCORRECTABLE = 2'd2;
  localparam logic [1:0]  CLASS_ADDRESS       = 2'd3;

  localparam logic [39:0] IDENTITY_MAP = 40'h98_7654_3210;

  localparam logic [7:0] ALPHA [11] = '{8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'h1D, 8'h3A, 8'h74};
  localparam logic [7:0] CHECK_DIVISOR_INVERSE = 8'h8A;

  localparam int EVENT_THRESHOLD     = 0;
  localparam int EVENT_UNCORRECTABLE = 1;
  localparam int EVENT_ADDRESS       = 2;
  localparam int EVENT_OVERRUN       = 3;
  localparam int EVENT_COLLISION     = 4;
  localparam int EVENT_DFI_PROTOCOL  = 5;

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

  // ==========================================================================
  // Records
  // ==========================================================================
  typedef struct packed {
    logic [511:0] data;
    logic [7:0]   mask;
    logic [3:0]   device;
    logic [1:0]   line_class;
  } decode_t;

  typedef struct {
    int           id;
    logic [1:0]   op;
    logic [31:0]  address;
    logic [7:0]   tag;
    logic [5:0]   slot;
    logic [31:0]  source;
    bit           lone;
    bit           unexpected;
    bit           force_issue;
    bit           expect_poison;
    bit           override;
    bit           vector;
    int           not_before;
    int           after_fabric;
    int           relative_to;
    int           offset;
  } command_t;

  typedef struct {
    command_t     command;
    int           accept_cycle;
    int           arrival_cycle;
    int           write_cycle;
    logic [639:0] burst;
    decode_t      result;
    bit           poison;
    bit           stale;
    bit           collided;
    bit           write_poison;
    logic [511:0] write_data;
    logic [63:0]  write_enable;
    logic [639:0] written;
    bit           write_skip;
  } line_t;

  typedef struct {
    int           id;
    logic [5:0]   slot;
    bit           half;
    logic [255:0] data;
    logic [31:0]  enable;
    int           after_command;
    int           relative_to;
    int           offset;
  } fabric_t;

  typedef struct {
    int           cycle;
    logic [255:0] data;
    logic [31:0]  enable;
  } buffer_entry_t;

  // Class methods keep the simulator from copying these functions into every caller.
  class ecc_reference;

    // ==========================================================================
    // Field arithmetic
    // ==========================================================================
    static function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
      logic [7:0] product;
      logic [7:0] shifted;
      product = 8'h00;
      shifted = a;
      for (int i = 0; i < 8; i++) begin
        if (b[i])
          product = product ^ shifted;
        shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
      end
      return product;
    endfunction

    static function automatic logic [7:0] alpha_pow(input int exponent);
      logic [7:0] value;
      value = 8'h01;
      for (int i = 0; i < exponent; i++)
        value = gf_mul(value, 8'h02);
      return value;
    endfunction

    static function automatic logic [7:0] gf_inv(input logic [7:0] a);
      for (int b = 1; b < 256; b++)
        if (gf_mul(a, 8'(b)) == 8'h01)
          return 8'(b);
      return 8'h00;
    endfunction

    // ==========================================================================
    // Address and hash
    // ==========================================================================
    static function automatic logic [63:0] address_hash(input logic [31:0] address);
      logic [63:0] hash;
      hash = 64'h0;
      for (int j = 0; j < 32; j++)
        if (address[j])
          hash = hash ^ HASH_COLUMN[j];
      return hash;
    endfunction

    static function automatic logic [63:0] hash_column_formula(input int j);
      logic [63:0] column;
      column = 64'h0;
      column[8 * (j % 8) + (j / 8)] = 1'b1;
      column[8 * ((j + 1 + (j / 8)) % 8) + 4 + (j / 8)] = 1'b1;
      return column;
    endfunction

    // ==========================================================================
    // Symbols and nibble maps
    // ==========================================================================
    // Line symbols: symbol i of codeword k at [80k+8i +: 8].
    static function automatic logic [639:0] map_to_lanes(input logic [639:0] symbols, input logic [39:0] wr_map);
      logic [639:0] burst;
      logic [3:0]   source;
      logic [7:0]   symbol;
      burst = '0;
      for (int k = 0; k < 8; k++) begin
        for (int n = 0; n < 10; n++) begin
          source = wr_map[4 * n +: 4];
          symbol = (source <= 4'd9) ? symbols[80 * k + 8 * source +: 8] : 8'h00;
          burst[40 * (2 * k) + 4 * n +: 4]     = symbol[3:0];
          burst[40 * (2 * k + 1) + 4 * n +: 4] = symbol[7:4];
        end
      end
      return burst;
    endfunction

    static function automatic logic [639:0] lanes_to_symbols(input logic [639:0] burst, input logic [39:0] rd_map);
      logic [639:0] symbols;
      logic [3:0]   lane;
      symbols = '0;
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < 10; i++) begin
          lane = rd_map[4 * i +: 4];
          if (lane <= 4'd9) begin
            symbols[80 * k + 8 * i +: 4]     = burst[40 * (2 * k) + 4 * lane +: 4];
            symbols[80 * k + 8 * i + 4 +: 4] = burst[40 * (2 * k + 1) + 4 * lane +: 4];
          end
        end
      end
      return symbols;
    endfunction

    // Read map that undoes a write map; symbols that no lane carries get 0xF.
    static function automatic logic [39:0] inverse_map(input logic [39:0] wr_map);
      logic [39:0] rd_map;
      logic [3:0]  source;
      rd_map = {10{4'hF}};
      for (int n = 9; n >= 0; n--) begin
        source = wr_map[4 * n +: 4];
        if (source <= 4'd9)
          rd_map[4 * source +: 4] = 4'(n);
      end
      return rd_map;
    endfunction

    // ==========================================================================
    // Encoder
    // ==========================================================================
    static function automatic logic [79:0] encode_codeword(input logic [63:0] data, input logic [7:0] address_symbol,
                                                    input logic [7:0] poison_value);
      logic [7:0] sum;
      logic [7:0] weighted;
      logic [7:0] check8;
      logic [7:0] check9;
      sum      = address_symbol;
      weighted = gf_mul(address_symbol, ALPHA[10]);
      for (int i = 0; i < 8; i++) begin
        sum      = sum ^ data[8 * i +: 8];
        weighted = weighted ^ gf_mul(data[8 * i +: 8], ALPHA[i]);
      end
      check8 = gf_mul(weighted ^ gf_mul(sum, ALPHA[9]), CHECK_DIVISOR_INVERSE);
      check9 = sum ^ check8;
      return {check9 ^ poison_value, check8 ^ poison_value, data};
    endfunction

    static function automatic logic [639:0] encode_symbols(input logic [511:0] data, input logic [31:0] address,
                                                    input bit poison);
      logic [639:0] symbols;
      logic [63:0]  hash;
      hash = address_hash(address);
      for (int k = 0; k < 8; k++)
        symbols[80 * k +: 80] = encode_codeword(data[64 * k +: 64], hash[8 * k +: 8], poison ? 8'(k + 1) : 8'h00);
      return symbols;
    endfunction

    static function automatic logic [639:0] encode_line(input logic [511:0] data, input logic [31:0] address,
                                                 input bit poison, input logic [39:0] wr_map);
      return map_to_lanes(encode_symbols(data, address, poison), wr_map);
    endfunction

    // ==========================================================================
    // Decoder
    // ==========================================================================
    static function automatic decode_t decode_symbols(input logic [639:0] symbols, input logic [31:0] address);
      decode_t     result;
      logic [63:0] hash;
      logic [7:0]  s0;
      logic [7:0]  s1;
      logic [7:0]  symbol;
      logic [9:0]  devices;
      bit          any_address;
      bit          any_uncorrectable;
      int          located;
      int          device_count;
      hash              = address_hash(address);
      devices           = '0;
      any_address       = 0;
      any_uncorrectable = 0;
      result            = '0;
      for (int k = 0; k < 8; k++) begin
        s0 = hash[8 * k +: 8];
        s1 = gf_mul(hash[8 * k +: 8], ALPHA[10]);
        for (int i = 0; i < 10; i++) begin
          symbol = symbols[80 * k + 8 * i +: 8];
          s0     = s0 ^ symbol;
          s1     = s1 ^ gf_mul(symbol, ALPHA[i]);
        end
        result.data[64 * k +: 64] = symbols[80 * k +: 64];
        located = -1;
        if (s0 != 8'h00 && s1 != 8'h00)
          for (int j = 0; j <= 10; j++)
            if (located < 0 && gf_mul(s0, ALPHA[j]) == s1)
              located = j;
        if (s0 == 8'h00 && s1 == 8'h00)
          continue;
        if (located >= 0 && located <= 9) begin
          result.mask[k]   = 1'b1;
          devices[located] = 1'b1;
          if (located <= 7)
            result.data[64 * k + 8 * located +: 8] = symbols[80 * k + 8 * located +: 8] ^ s0;
        end else if (located == 10) begin
          result.mask[k] = 1'b1;
          any_address    = 1;
        end else begin
          result.mask[k]    = 1'b1;
          any_uncorrectable = 1;
        end
      end
      device_count = 0;
      for (int d = 0; d < 10; d++)
        if (devices[d]) begin
          device_count++;
          result.device = 4'(d);
        end
      if (any_address)
        result.line_class = CLASS_ADDRESS;
      else if (any_uncorrectable || device_count > 1)
        result.line_class = CLASS_UNCORRECTABLE;
      else if (device_count == 1)
        result.line_class = CLASS_CORRECTED;
      else
        result.line_class = CLASS_CLEAN;
      if (result.line_class != CLASS_CORRECTED)
        result.device = 4'd0;
      return result;
    endfunction

    static function automatic decode_t decode_line(input logic [639:0] burst, input logic [31:0] address,
                                            input logic [39:0] rd_map);
      return decode_symbols(lanes_to_symbols(burst, rd_map), address);
    endfunction

    // ==========================================================================
    // Patterns
    // ==========================================================================
    // Inverts bits of one DFI lane in one codeword.
    static function automatic logic [639:0] lane_error(input int codeword, input int lane, input logic [7:0] value);
      logic [639:0] flip;
      flip = '0;
      flip[40 * (2 * codeword) + 4 * lane +: 4]     = value[3:0];
      flip[40 * (2 * codeword + 1) + 4 * lane +: 4] = value[7:4];
      return flip;
    endfunction

  endclass

  // Pseudo-random source; its own state keeps runs alike in every simulator.
  class random_source;

    static logic [31:0] state = 32'h1;

    static function void start(input logic [31:0] seed);
      state = mix32(seed ^ 32'h5EED_0001);
      if (state == 32'h0)
        state = 32'h1;
    endfunction

    static function logic [31:0] next32();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    static function int below(input int limit);
      return int'(next32() % 32'(limit));
    endfunction

    static function logic [7:0] nonzero();
      return 8'(below(255) + 1);
    endfunction

    static function logic [255:0] bits256();
      logic [255:0] value;
      for (int w = 0; w < 8; w++)
        value[32 * w +: 32] = next32();
      return value;
    endfunction

    static function logic [319:0] bits320();
      logic [319:0] value;
      for (int w = 0; w < 10; w++)
        value[32 * w +: 32] = next32();
      return value;
    endfunction

    static function logic [31:0] mix32(input logic [31:0] value);
      logic [31:0] mixed;
      mixed = value ^ (value >> 16);
      mixed = mixed * 32'h7FEB352D;
      mixed = mixed ^ (mixed >> 15);
      mixed = mixed * 32'h846CA68B;
      mixed = mixed ^ (mixed >> 16);
      return mixed;
    endfunction

    // Error pattern that the reference decoder finds uncorrectable on this line.
    static function logic [639:0] uncorrectable_flip(input logic [639:0] burst, input logic [31:0] address,
                                                     input logic [39:0] rd_map);
      logic [639:0] flip;
      decode_t      result;
      int           first;
      int           second;
      int           k;
      for (int attempt = 0; attempt < 50; attempt++) begin
        k      = below(8);
        first  = below(10);
        second = (first + 1 + below(9)) % 10;
        case (below(4))
          0: flip = ecc_reference::lane_error(k, first, nonzero()) | ecc_reference::lane_error(k, second, nonzero());
          1: flip = ecc_reference::lane_error(k, first, nonzero()) |
                    ecc_reference::lane_error((k + 3) % 8, second, nonzero());
          2: flip = ecc_reference::lane_error(k, first, 8'hA5) | ecc_reference::lane_error(k, second, 8'hA5);
          default: flip = {bits320(), bits320()};
        endcase
        result = ecc_reference::decode_line(burst ^ flip, address, rd_map);
        if (result.line_class == CLASS_UNCORRECTABLE)
          return flip;
      end
      return ecc_reference::lane_error(0, 0, 8'h01) | ecc_reference::lane_error(1, 1, 8'h01);
    endfunction

    // Content of a line never written, fixed by subchannel and address.
    static function logic [511:0] line_data(input int s, input logic [31:0] address);
      logic [511:0] data;
      for (int w = 0; w < 16; w++)
        data[32 * w +: 32] = mix32(address ^ mix32(32'(s * 16 + w) ^ 32'h9E3779B9));
      return data;
    endfunction

  endclass

endpackage
