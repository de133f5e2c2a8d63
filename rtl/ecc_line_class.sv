// ============================================================================
// ecc_line_class.sv   line class from the codeword classes of a line
// ============================================================================
module ecc_line_class
  import ecc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  batch_valid,
  input  logic [1:0]            batch_index,
  input  logic [LANES-1:0][9:0] device,
  input  logic [LANES-1:0]      address_error,
  input  logic [LANES-1:0]      uncorrectable,
  input  logic                  lone,
  output logic                  line_poison,
  output logic                  line_valid_q,
  output logic [1:0]            line_class_q,
  output logic [3:0]            line_device_q,
  output logic [7:0]            line_mask_q,
  output logic                  line_poison_q,
  output logic                  line_lone_q
);

  localparam int BATCHES    = (8 + LANES - 1) / LANES;
  localparam int LAST_BATCH = BATCHES - 1;

  // ==========================================================================
  // This batch
  // ==========================================================================
  logic       batch_first;
  logic       batch_last;
  logic       batch_address_error;
  logic       batch_uncorrectable;
  logic [9:0] batch_device;
  logic [7:0] batch_mask;

  assign batch_first = (batch_index == 2'd0);
  assign batch_last  = (batch_index == 2'(LAST_BATCH));

  // A lane past codeword 7 in the last batch carries no codeword
  always_comb begin
    batch_address_error = 1'b0;
    batch_uncorrectable = 1'b0;
    batch_device        = '0;
    batch_mask          = '0;
    for (int k = 0; k < 8; k++) begin
      if (k / LANES == int'(batch_index)) begin
        batch_address_error = batch_address_error | address_error[k % LANES];
        batch_uncorrectable = batch_uncorrectable | uncorrectable[k % LANES];
        batch_device        = batch_device | device[k % LANES];
        batch_mask[k]       = address_error[k % LANES] | uncorrectable[k % LANES] | (|device[k % LANES]);
      end
    end
  end

  // ==========================================================================
  // Accumulate over the batches of a line
  // ==========================================================================
  logic       total_address_error;
  logic       total_uncorrectable;
  logic [9:0] total_device;
  logic [7:0] total_mask;
  logic       held_address_error_q;
  logic       held_uncorrectable_q;
  logic [9:0] held_device_q;
  logic [7:0] held_mask_q;
  logic       held_clk;

  assign total_address_error = batch_address_error | (~batch_first & held_address_error_q);
  assign total_uncorrectable = batch_uncorrectable | (~batch_first & held_uncorrectable_q);
  assign total_device        = batch_device | ({10{~batch_first}} & held_device_q);
  assign total_mask          = batch_mask | ({8{~batch_first}} & held_mask_q);

  ecc_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (batch_valid & ~batch_last),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_address_error_q <= total_address_error;
    held_uncorrectable_q <= total_uncorrectable;
    held_device_q        <= total_device;
    held_mask_q          <= total_mask;
  end

  // ==========================================================================
  // Line rule
  // ==========================================================================
  // Corrected codewords that name two or more devices make the line
  // uncorrectable. A lone half 0 is uncorrectable whatever its codewords show.
  logic       several_devices;
  logic       any_device;
  logic [1:0] line_class;
  logic [3:0] line_device;

  always_comb begin
    several_devices = 1'b0;
    any_device      = 1'b0;
    line_device     = 4'd0;
    for (int j = 0; j < 10; j++) begin
      several_devices = several_devices | (any_device & total_device[j]);
      any_device      = any_device | total_device[j];
      line_device     = line_device | ({4{total_device[j]}} & 4'(j));
    end
  end

  always_comb begin
    if (lone) begin
      line_class = CLASS_UNCORRECTABLE;
    end
    else if (total_address_error) begin
      line_class = CLASS_ADDRESS_ERROR;
    end
    else if (total_uncorrectable | several_devices) begin
      line_class = CLASS_UNCORRECTABLE;
    end
    else if (any_device) begin
      line_class = CLASS_CORRECTED;
    end
    else begin
      line_class = CLASS_CLEAN;
    end
  end

  assign line_poison = lone | total_address_error | total_uncorrectable | several_devices;

  // ==========================================================================
  // Line result
  // ==========================================================================
  // Codewords of a missing half 1 are reported as not clean
  logic result_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid_q <= 1'b0;
    end
    else begin
      line_valid_q <= batch_valid & batch_last;
    end
  end

  ecc_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (batch_valid & batch_last),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    line_class_q  <= line_class;
    line_device_q <= line_device;
    line_mask_q   <= total_mask | {{4{lone}}, 4'h0};
    line_poison_q <= line_poison;
    line_lone_q   <= lone;
  end

endmodule
