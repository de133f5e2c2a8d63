// ============================================================================
// ecc_reset_sync.sv   reset synchronizer with scan bypass
// ============================================================================

module ecc_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] release_sync;
  logic [1:0] reset_align;

  // asynchronous assertion, two-stage release
  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      release_sync <= 2'b00;
    end else begin
      release_sync <= {release_sync[0], 1'b1};
    end
  end

  // Two plain stages so that assertion also reaches the domain on a clock edge,
  // because every flip-flop downstream samples the reset synchronously.
  always_ff @(posedge clk) begin
    reset_align <= {reset_align[0], ~release_sync[1]};
  end

  // scan bypass: the inverted pin in scan mode, kept as a plain multiplexer
  ecc_reset_mux u_bypass (
    .scan_mode  (scan_mode),
    .rst_n_pin  (rst_n_pin),
    .func_reset (reset_align[1]),
    .rst        (rst)
  );

endmodule
