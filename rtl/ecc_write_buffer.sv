// ============================================================================
// ecc_write_buffer.sv   line write buffer with fabric write arbitration
// ============================================================================

module ecc_write_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         fab_wr_valid,
  output logic         fab_wr_ready,
  input  logic [255:0] fab_wr_data,
  input  logic [31:0]  fab_wr_be,
  input  logic [5:0]   fab_wr_slot,
  input  logic         fab_wr_half,
  input  logic         read_lo,
  input  logic [5:0]   read_lo_slot,
  input  logic         read_hi,
  input  logic [5:0]   read_hi_slot,
  output logic [255:0] lo_data,
  output logic [63:0]  mask,
  output logic [255:0] hi_data
);

  // ==========================================================================
  // Fabric write input register
  // ==========================================================================

  logic         accept;
  logic         input_clk;
  logic         input_valid;
  logic [255:0] input_data;
  logic [31:0]  input_be;
  logic [5:0]   input_slot;
  logic         input_half;

  assign accept = fab_wr_valid && fab_wr_ready;

  ecc_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= fab_wr_data;
    input_be   <= fab_wr_be;
    input_slot <= fab_wr_slot;
    input_half <= fab_wr_half;
  end

  // ==========================================================================
  // Data macro arbitration
  // ==========================================================================

  logic         hold_valid;
  logic [255:0] hold_data;
  logic [5:0]   hold_slot;
  logic         hold_half;
  logic         hold_lo_write;
  logic         hold_hi_write;
  logic         input_lo_write;
  logic         input_hi_write;
  logic         hold_drain;
  logic         input_direct;
  logic         hold_load;
  logic         input_leave;

  // buffer reads first, then the older held half, then the input register
  assign hold_lo_write  = hold_valid && !hold_half && !read_lo;
  assign hold_hi_write  = hold_valid && hold_half && !read_hi;
  assign input_lo_write = input_valid && !input_half && !read_lo && !(hold_valid && !hold_half);
  assign input_hi_write = input_valid && input_half && !read_hi && !(hold_valid && hold_half);

  assign hold_drain   = hold_lo_write || hold_hi_write;
  assign input_direct = input_lo_write || input_hi_write;
  assign hold_load    = input_valid && !input_direct && (!hold_valid || hold_drain);
  assign input_leave  = input_direct || hold_load;

  // ==========================================================================
  // Holding register
  // ==========================================================================

  logic hold_clk;

  ecc_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= input_data;
    hold_slot <= input_slot;
    hold_half <= input_half;
  end

  // ==========================================================================
  // Occupancy and ready
  // ==========================================================================

  logic input_valid_next;
  logic hold_valid_next;
  logic hold_half_next;
  logic input_half_next;

  assign input_valid_next = accept || (input_valid && !input_leave);
  assign hold_valid_next  = hold_load || (hold_valid && !hold_drain);
  assign hold_half_next   = hold_load ? input_half : hold_half;
  assign input_half_next  = accept ? fab_wr_half : input_half;

  // Ready falls while the held half and the input register wait for the same
  // macro, because that macro has one free cycle in two at full read rate and
  // a third write could then miss the visibility of three cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid  <= 1'b0;
      hold_valid   <= 1'b0;
      fab_wr_ready <= 1'b0;
    end else begin
      input_valid  <= input_valid_next;
      hold_valid   <= hold_valid_next;
      fab_wr_ready <= !(input_valid_next && hold_valid_next && (input_half_next == hold_half_next));
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic         lo_write;
  logic         hi_write;
  logic [255:0] lo_write_data;
  logic [255:0] hi_write_data;
  logic [5:0]   lo_write_slot;
  logic [5:0]   hi_write_slot;

  assign lo_write      = hold_lo_write || input_lo_write;
  assign hi_write      = hold_hi_write || input_hi_write;
  assign lo_write_data = hold_lo_write ? hold_data : input_data;
  assign hi_write_data = hold_hi_write ? hold_data : input_data;
  assign lo_write_slot = hold_lo_write ? hold_slot : input_slot;
  assign hi_write_slot = hold_hi_write ? hold_slot : input_slot;

  ecc_sram_64x256 u_wbuf_lo (
    .clk        (clk),
    .enable     (read_lo || lo_write),
    .write      (!read_lo),
    .address    (read_lo ? read_lo_slot : lo_write_slot),
    .write_data (lo_write_data),
    .read_data  (lo_data)
  );

  ecc_sram_64x256 u_wbuf_hi (
    .clk        (clk),
    .enable     (read_hi || hi_write),
    .write      (!read_hi),
    .address    (read_hi ? read_hi_slot : hi_write_slot),
    .write_data (hi_write_data),
    .read_data  (hi_data)
  );

  // The mask has its own write port, so it is written from the input register
  // without arbitration, one cycle ahead of the data at the latest.
  ecc_regfile_64x64 u_wbuf_mask (
    .clk           (clk),
    .read_enable   (read_lo),
    .read_address  (read_lo_slot),
    .read_data     (mask),
    .write_enable  (input_valid),
    .write_address (input_slot),
    .write_data    ({input_be, input_be}),
    .write_mask    ({{32{input_half}}, {32{!input_half}}})
  );

endmodule
