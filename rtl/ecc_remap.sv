// ============================================================================
// ecc_remap.sv   nibble crossbar between DFI lanes and symbol positions
// ============================================================================
module ecc_remap (
  input  logic [319:0] source,
  input  logic [39:0]  map,
  output logic [319:0] result
);

  // ==========================================================================
  // One-hot selects
  // ==========================================================================
  // Output nibble p of each beat takes source nibble map[4p+3:4p] of that
  // beat. A map value above 9 selects nothing and gives a zero nibble.
  logic [9:0][9:0] select;

  always_comb begin
    for (int p = 0; p < 10; p++) begin
      for (int q = 0; q < 10; q++) begin
        select[p][q] = (map[4*p +: 4] == 4'(q));
      end
    end
  end

  // ==========================================================================
  // AND-OR crossbar
  // ==========================================================================
  always_comb begin
    result = '0;
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < 10; p++) begin
        for (int q = 0; q < 10; q++) begin
          result[40*b + 4*p +: 4] = result[40*b + 4*p +: 4] | ({4{select[p][q]}} & source[40*b + 4*q +: 4]);
        end
      end
    end
  end

endmodule
