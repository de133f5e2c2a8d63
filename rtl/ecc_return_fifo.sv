// ============================================================================
// ecc_return_fifo.sv   half-line return FIFO with registered output
// ============================================================================

module ecc_return_fifo #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         push,
  input  logic [255:0] push_data,
  input  logic         push_poison,
  input  logic [7:0]   push_tag,
  input  logic         push_last,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [255:0] rd_data,
  output logic         rd_poison,
  output logic [7:0]   rd_tag,
  output logic         rd_last,
  output logic [3:0]   count
);

  // The output register holds one half, the store the others.
  localparam int STORE = DEPTH - 1;
  localparam int PW    = $clog2(STORE);
  localparam int EW    = 256 + 1 + 8 + 1;

  logic [EW-1:0] push_word;
  logic [EW-1:0] store_head;
  logic [EW-1:0] next_word;
  logic [EW-1:0] store [STORE];
  logic [PW-1:0] write_pointer;
  logic [PW-1:0] read_pointer;
  logic [3:0]    store_count;
  logic          full;
  logic          store_empty;
  logic          take;
  logic          accept;
  logic          output_free;
  logic          store_push;
  logic          store_pop;
  logic          output_load;
  logic          output_clk;

  assign push_word = {push_last, push_tag, push_poison, push_data};

  // ==========================================================================
  // Flow control
  // ==========================================================================

  assign take        = rd_valid && rd_ready;
  assign output_free = !rd_valid || take;
  assign accept      = push && (!full || take);
  assign store_empty = (store_count == 4'd0);
  assign store_pop   = output_free && !store_empty;
  assign store_push  = accept && !(output_free && store_empty);
  assign output_load = output_free && (!store_empty || accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      store_count   <= '0;
      count         <= '0;
      full          <= 1'b0;
      rd_valid      <= 1'b0;
    end else begin
      if (store_push) begin
        write_pointer <= (write_pointer == PW'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end

      if (store_pop) begin
        read_pointer <= (read_pointer == PW'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end

      if (store_push && !store_pop) begin
        store_count <= store_count + 1'b1;
      end else if (store_pop && !store_push) begin
        store_count <= store_count - 1'b1;
      end

      if (accept && !take) begin
        count <= count + 1'b1;
        full  <= (count == 4'(DEPTH - 1));
      end else if (take && !accept) begin
        count <= count - 1'b1;
        full  <= 1'b0;
      end

      if (output_free) begin
        rd_valid <= !store_empty || accept;
      end
    end
  end

  // ==========================================================================
  // Store entries
  // ==========================================================================

  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic          load;
    logic          entry_clk;
    logic [EW-1:0] value;

    assign load = store_push && (write_pointer == PW'(i));

    ecc_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_word;
    end

    assign store[i] = value;
  end

  // Read select over the stored entries. The pointer never passes the last
  // entry, and the select gives zero there rather than an unknown.
  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE; i++) begin
      if (read_pointer == PW'(i)) begin
        store_head = store[i];
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // oldest stored half first, else the half pushed this cycle
  assign next_word = store_empty ? push_word : store_head;

  ecc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load || rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      rd_last   <= 1'b0;
      rd_tag    <= '0;
      rd_poison <= 1'b0;
      rd_data   <= '0;
    end else begin
      rd_last   <= next_word[EW-1];
      rd_tag    <= next_word[EW-2 -: 8];
      rd_poison <= next_word[256];
      rd_data   <= next_word[255:0];
    end
  end

endmodule
