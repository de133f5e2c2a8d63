// ============================================================================
// ecc_merge.sv   byte merge of buffered and corrected read data
// ============================================================================
module ecc_merge (
  input  logic [255:0] buffer_data,
  input  logic [31:0]  byte_enable,
  input  logic [255:0] read_data,
  input  logic         use_read_data,
  output logic [255:0] merged
);

  // Bytes without an enable take the corrected read byte on a MERGE and zero
  // on a WRITE
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      if (byte_enable[j]) begin
        merged[8*j +: 8] = buffer_data[8*j +: 8];
      end
      else begin
        merged[8*j +: 8] = {8{use_read_data}} & read_data[8*j +: 8];
      end
    end
  end

endmodule
