// ============================================================================
// ecc_write_schedule.sv   DFI write slots, buffer reads and slot release
// ============================================================================
module ecc_write_schedule (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write_request,
  input  logic [5:0]  write_slot,
  input  logic [31:0] write_address,
  input  logic        merge_reserve,
  input  logic        merge_launch,
  input  logic [5:0]  merge_slot,
  input  logic [31:0] merge_address,
  input  logic        merge_line_poison,
  output logic        read_lo,
  output logic [5:0]  read_lo_slot,
  output logic        read_hi,
  output logic [5:0]  read_hi_slot,
  output logic        free_valid,
  output logic [5:0]  free_slot,
  output logic        stage_valid,
  output logic        stage_half,
  output logic        stage_merge,
  output logic        stage_poison,
  output logic [31:0] stage_address,
  output logic        collision,
  output logic [5:0]  collision_slot
);

  // ==========================================================================
  // DFI write slot reservation
  // ==========================================================================
  // reserved_q[k] marks DFI write cycle now+k as taken. A WRITE checks in the
  // cycle after its acceptance (X = now+5), a MERGE reserves when its
  // descriptor is popped (X = now+9). Every WRITE that could overlap a MERGE
  // is accepted after that MERGE's read line arrives, so only WRITEs check,
  // and cycles before now+5 are never looked at again.
  logic [9:5] reserved_q;
  logic [9:5] reserved_next;
  logic       write_collides;
  logic       write_go;

  assign write_collides = reserved_q[5] | reserved_q[6];
  assign write_go       = write_request & ~write_collides;

  assign reserved_next[5] = reserved_q[6] | write_go;
  assign reserved_next[6] = reserved_q[7];
  assign reserved_next[7] = reserved_q[8];
  assign reserved_next[8] = reserved_q[9] | merge_reserve;
  assign reserved_next[9] = merge_reserve;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved_q <= '0;
    end
    else begin
      reserved_q <= reserved_next;
    end
  end

  // Collision event
  always_ff @(posedge clk) begin
    if (rst) begin
      collision <= 1'b0;
    end
    else begin
      collision <= write_request & write_collides;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      collision_slot <= write_slot;
    end
  end

  // ==========================================================================
  // Line stages: lo read (X-4), hi read (X-3), release (X-2)
  // ==========================================================================
  // A WRITE and a MERGE never launch together, because that WRITE collides
  logic        launch;
  logic        lo_valid_q;
  logic [5:0]  lo_slot_q;
  logic [31:0] lo_address_q;
  logic        lo_merge_q;
  logic        hi_valid_q;
  logic [5:0]  hi_slot_q;
  logic [31:0] hi_address_q;
  logic        hi_merge_q;
  logic        release_valid_q;
  logic [5:0]  release_slot_q;
  logic [31:0] release_address_q;
  logic        release_merge_q;
  logic        release_poison_q;
  logic        lo_clock;
  logic        hi_clock;
  logic        release_clock;

  assign launch = write_go | merge_launch;

  always_ff @(posedge clk) begin
    if (rst) begin
      lo_valid_q      <= 1'b0;
      hi_valid_q      <= 1'b0;
      release_valid_q <= 1'b0;
    end
    else begin
      lo_valid_q      <= launch;
      hi_valid_q      <= lo_valid_q;
      release_valid_q <= hi_valid_q;
    end
  end

  ecc_clock_gate u_lo_gate (
    .clk       (clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (lo_clock)
  );

  always_ff @(posedge lo_clock) begin
    lo_slot_q    <= write_go ? write_slot : merge_slot;
    lo_address_q <= write_go ? write_address : merge_address;
    lo_merge_q   <= ~write_go;
  end

  ecc_clock_gate u_hi_gate (
    .clk       (clk),
    .enable    (lo_valid_q),
    .scan_en   (scan_en),
    .gated_clk (hi_clock)
  );

  always_ff @(posedge hi_clock) begin
    hi_slot_q    <= lo_slot_q;
    hi_address_q <= lo_address_q;
    hi_merge_q   <= lo_merge_q;
  end

  ecc_clock_gate u_release_gate (
    .clk       (clk),
    .enable    (hi_valid_q),
    .scan_en   (scan_en),
    .gated_clk (release_clock)
  );

  always_ff @(posedge release_clock) begin
    release_slot_q    <= hi_slot_q;
    release_address_q <= hi_address_q;
    release_merge_q   <= hi_merge_q;
    release_poison_q  <= hi_merge_q & merge_line_poison;
  end

  assign read_lo      = lo_valid_q;
  assign read_lo_slot = lo_slot_q;
  assign read_hi      = hi_valid_q;
  assign read_hi_slot = hi_slot_q;
  assign free_valid   = release_valid_q;
  assign free_slot    = release_slot_q;

  // ==========================================================================
  // Merge stage controls
  // ==========================================================================
  // Half 0 merges in X-3 and half 1 in X-2. The line poison of a MERGE is
  // still held by the line classifier in X-3 and is kept from then on.
  assign stage_valid   = hi_valid_q | release_valid_q;
  assign stage_half    = release_valid_q;
  assign stage_merge   = release_valid_q ? release_merge_q : hi_merge_q;
  assign stage_poison  = release_valid_q ? release_poison_q : (hi_merge_q & merge_line_poison);
  assign stage_address = release_valid_q ? release_address_q : hi_address_q;

endmodule
