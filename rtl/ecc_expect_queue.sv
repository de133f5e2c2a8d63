// ============================================================================
// ecc_expect_queue.sv   expected read descriptor queue, show-ahead
// ============================================================================

module ecc_expect_queue #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 47
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic [WIDTH-1:0] head_entry,
  output logic             empty,
  output logic [5:0]       count
);

  localparam int PW = $clog2(DEPTH);

  logic [PW-1:0]    write_pointer;
  logic [PW-1:0]    read_pointer;
  logic             full;
  logic             do_push;
  logic             do_pop;
  logic [WIDTH-1:0] entry [DEPTH];

  // ==========================================================================
  // Pointers and occupancy
  // ==========================================================================

  assign do_pop  = pop && !empty;
  assign do_push = push && (!full || do_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      empty         <= 1'b1;
      full          <= 1'b0;
    end else begin
      if (do_push) begin
        write_pointer <= (write_pointer == PW'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end

      if (do_pop) begin
        read_pointer <= (read_pointer == PW'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end

      if (do_push && !do_pop) begin
        count <= count + 1'b1;
        empty <= 1'b0;
        full  <= (count == 6'(DEPTH - 1));
      end else if (do_pop && !do_push) begin
        count <= count - 1'b1;
        empty <= (count == 6'd1);
        full  <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             load;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    assign load = do_push && (write_pointer == PW'(i));

    ecc_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_entry;
    end

    assign entry[i] = value;
  end

  // Entries carry no reset, so the head is forced to zero while the queue is
  // empty to keep unknown values out of the read pipeline.
  assign head_entry = empty ? '0 : entry[read_pointer];

endmodule
