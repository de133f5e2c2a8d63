// ============================================================================
// ecc_reset_mux.sv   scan bypass of a domain reset, built from kit cells
// ============================================================================

// A plain 2:1 multiplexer: scan_mode selects the inverted reset pin, and
// otherwise the synchronized reset passes. It is instantiated from cells, as
// the clock gate is, so that synthesis keeps its form: with scan_mode held at
// 0 the pin's term of the AND-OR gate is cut, and the reset pin reaches the
// domain only through its synchronizer.

module ecc_reset_mux (
  input  logic scan_mode,
  input  logic rst_n_pin,
  input  logic func_reset,
  output logic rst
);

  logic func_select;
  logic pin_reset;

  INVx1_ASAP7_75t_R u_select_n (
    .A (scan_mode),
    .Y (func_select)
  );

  INVx1_ASAP7_75t_R u_pin_n (
    .A (rst_n_pin),
    .Y (pin_reset)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (scan_mode),
    .A2 (pin_reset),
    .B1 (func_select),
    .B2 (func_reset),
    .Y  (rst)
  );

endmodule
