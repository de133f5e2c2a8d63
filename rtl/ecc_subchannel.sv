// ============================================================================
// ecc_subchannel.sv   read, merge and write pipelines of one subchannel
// ============================================================================
module ecc_subchannel
  import ecc_pkg::*;
#(
  parameter int DECODE_LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [319:0] dfi_rddata,
  input  logic         dfi_rddata_valid,
  output logic [319:0] dfi_wrdata,
  output logic         dfi_wrdata_en,

  output logic         fab_rd_valid,
  input  logic         fab_rd_ready,
  output logic [255:0] fab_rd_data,
  output logic         fab_rd_poison,
  output logic [7:0]   fab_rd_tag,
  output logic         fab_rd_last,
  input  logic         fab_wr_valid,
  output logic         fab_wr_ready,
  input  logic [255:0] fab_wr_data,
  input  logic [31:0]  fab_wr_be,
  input  logic [5:0]   fab_wr_slot,
  input  logic         fab_wr_half,

  input  logic         sch_cmd_valid,
  output logic         sch_cmd_ready,
  input  logic [1:0]   sch_cmd_op,
  input  logic [1:0]   sch_cmd_rank,
  input  logic [2:0]   sch_cmd_bg,
  input  logic [1:0]   sch_cmd_bank,
  input  logic [17:0]  sch_cmd_row,
  input  logic [6:0]   sch_cmd_col,
  input  logic [7:0]   sch_cmd_tag,
  input  logic [5:0]   sch_cmd_slot,
  output logic         sch_free_valid,
  output logic [5:0]   sch_free_slot,

  input  logic [39:0]  rd_map,
  input  logic [39:0]  wr_map,
  input  logic [15:0]  threshold,
  input  logic         log_write,
  input  logic         log_read,
  input  logic [7:0]   log_offset,
  input  logic [31:0]  log_wdata,
  output logic [31:0]  log_rdata,
  output logic [5:0]   events
);

  // ==========================================================================
  // Command register
  // ==========================================================================
  logic        command_ready_q;
  logic        command_accept_q;
  logic [1:0]  command_op_q;
  logic [31:0] command_address_q;
  logic [7:0]  command_tag_q;
  logic [5:0]  command_slot_q;
  logic        command_accept;
  logic        command_clock;

  assign command_accept = sch_cmd_valid & command_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_accept_q <= 1'b0;
    end
    else begin
      command_accept_q <= command_accept;
    end
  end

  ecc_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (command_accept),
    .scan_en   (scan_en),
    .gated_clk (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_op_q      <= sch_cmd_op;
    command_address_q <= line_address(sch_cmd_rank, sch_cmd_bg, sch_cmd_bank, sch_cmd_row, sch_cmd_col);
    command_tag_q     <= sch_cmd_tag;
    command_slot_q    <= sch_cmd_slot;
  end

  logic          expect_push;
  expect_entry_t expect_push_entry;
  logic          write_request;

  assign expect_push               = command_accept_q & (command_op_q == OP_READ | command_op_q == OP_MERGE);
  assign expect_push_entry.merge   = (command_op_q == OP_MERGE);
  assign expect_push_entry.tag     = command_tag_q;
  assign expect_push_entry.slot    = command_slot_q;
  assign expect_push_entry.address = command_address_q;
  assign write_request             = command_accept_q & (command_op_q == OP_WRITE);

  // ==========================================================================
  // Blackout after reset
  // ==========================================================================
  // The PHY may still return reads issued before the reset, so read data and
  // commands are refused for 62 cycles after the synchronous reset falls. Behind
  // the reset synchronizer that drops read data for 65 cycles after rst_core_n
  // is sampled high, and cmd_ready rises in cycle 67.
  localparam int BLACKOUT_CYCLES = 62;

  logic [5:0] blackout_q;
  logic       blackout_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      blackout_q    <= '0;
      blackout_done <= 1'b0;
    end
    else if (~blackout_done) begin
      blackout_q    <= blackout_q + 6'd1;
      blackout_done <= (blackout_q == 6'(BLACKOUT_CYCLES - 1));
    end
  end

  // ==========================================================================
  // Command ready
  // ==========================================================================
  // The queue bound counts the push in flight and an acceptance this cycle,
  // and frees an entry as soon as its line's first beat is on the DFI, one
  // cycle before the queue pops it. Ready then falls only when 32 reads are
  // outstanding at the port.
  // The return backlog is predicted for the next cycle, so that ready is low
  // in exactly the cycles in which the FIFO holds two or more halves.
  logic [5:0] expect_count;
  logic [3:0] return_count;
  logic       return_push;
  logic       return_pop;
  logic [7:0] expect_bound;
  logic       early_half0;
  logic       expect_room;
  logic       return_backlog;

  logic       line_start;
  logic       half0_start;

  assign early_half0    = dfi_rddata_valid & ~half0_start;
  assign expect_bound   = 8'(expect_count) + 8'(expect_push) + 8'(command_accept) - 8'(line_start) - 8'(early_half0);
  assign expect_room    = ($signed(expect_bound) <= 8'sd31);
  assign return_pop   = fab_rd_valid & fab_rd_ready;

  always_comb begin
    if (return_count >= 4'd3) begin
      return_backlog = 1'b1;
    end
    else if (return_count == 4'd2) begin
      return_backlog = ~return_pop | return_push;
    end
    else if (return_count == 4'd1) begin
      return_backlog = return_push & ~return_pop;
    end
    else begin
      return_backlog = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_ready_q <= 1'b0;
    end
    else begin
      command_ready_q <= blackout_done & expect_room & ~return_backlog;
    end
  end

  assign sch_cmd_ready = command_ready_q;

  // ==========================================================================
  // DFI input register and half phase
  // ==========================================================================
  // Slices of the register load on separate gated clocks of one enable
  /* verilator lint_off MULTIDRIVEN */
  logic [319:0] dfi_data_q;
  /* verilator lint_on MULTIDRIVEN */
  logic         dfi_valid_q;
  logic         phase_q;
  logic         line_open_q;
  logic         expect_empty;
  logic         line_discard;
  logic         line_half1;
  logic         line_lone;
  logic         discard_q;
  logic         dfi_data_load;
  logic [9:0]   dfi_data_clock;

  // Half 1 of a lone line is decoded from whatever the DFI drives in its
  // cycle, so the register also loads in the cycle after each half 0.
  assign dfi_data_load = dfi_rddata_valid | half0_start;

  // One gate for each device's 32 bits, which lie together along the pins
  for (genvar device = 0; device < 10; device++) begin : g_dfi_device
    ecc_clock_gate u_dfi_data_gate (
      .clk       (clk),
      .enable    (dfi_data_load),
      .scan_en   (scan_en),
      .gated_clk (dfi_data_clock[device])
    );

    for (genvar beat = 0; beat < 8; beat++) begin : g_beat
      always_ff @(posedge dfi_data_clock[device]) begin
        dfi_data_q[40*beat + 4*device +: 4] <= dfi_rddata[40*beat + 4*device +: 4];
      end
    end
  end

  // A valid cycle in the half-1 phase is half 1. Data with no descriptor is
  // dropped as a whole line, so its second cycle never starts a line.
  assign half0_start  = dfi_valid_q & blackout_done & ~phase_q;
  assign line_start   = half0_start & ~expect_empty;
  assign line_discard = half0_start & expect_empty;
  assign line_half1   = phase_q & line_open_q;
  assign line_lone    = line_half1 & ~dfi_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      dfi_valid_q <= 1'b0;
      phase_q     <= 1'b0;
      line_open_q <= 1'b0;
      discard_q   <= 1'b0;
    end
    else begin
      dfi_valid_q <= dfi_rddata_valid;
      phase_q     <= half0_start;
      line_open_q <= line_start;
      discard_q   <= line_discard;
    end
  end

  // ==========================================================================
  // Expected queue
  // ==========================================================================
  logic [EXPECT_ENTRY_WIDTH-1:0] head_bits;
  expect_entry_t                 head_entry;

  ecc_expect_queue #(
    .DEPTH (32),
    .WIDTH (EXPECT_ENTRY_WIDTH)
  ) u_expect_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (expect_push),
    .push_entry (expect_push_entry),
    .pop        (line_start),
    .head_entry (head_bits),
    .empty      (expect_empty),
    .count      (expect_count)
  );

  assign head_entry = expect_entry_t'(head_bits);

  // Popped descriptor
  expect_entry_t line_entry_q;
  logic          line_entry_clock;

  ecc_clock_gate u_line_entry_gate (
    .clk       (clk),
    .enable    (line_start),
    .scan_en   (scan_en),
    .gated_clk (line_entry_clock)
  );

  always_ff @(posedge line_entry_clock) begin
    line_entry_q <= head_entry;
  end

  // ==========================================================================
  // Read map and address symbols
  // ==========================================================================
  logic [319:0] mapped;
  /* verilator lint_off MULTIDRIVEN */
  logic [319:0] map_q;
  logic [31:0]  map_symbol_q;
  /* verilator lint_on MULTIDRIVEN */
  logic         map_valid_q;
  logic         map_half_q;
  logic         map_lone_q;
  logic         map_merge_q;
  logic [31:0]  map_symbol;
  logic         map_load;
  logic [3:0]   map_clock;

  ecc_remap u_read_map (
    .source (dfi_data_q),
    .map    (rd_map),
    .result (mapped)
  );

  assign map_symbol = phase_q ? high_address_symbols(line_entry_q.address)
                               : low_address_symbols(head_entry.address);

  // Also loads for discarded lines, which nothing reads
  assign map_load = dfi_valid_q | phase_q;

  // One gate for each codeword's beats and address symbol
  for (genvar k = 0; k < 4; k++) begin : g_map_codeword
    ecc_clock_gate u_map_gate (
      .clk       (clk),
      .enable    (map_load),
      .scan_en   (scan_en),
      .gated_clk (map_clock[k])
    );

    always_ff @(posedge map_clock[k]) begin
      map_q[80*k +: 80]      <= mapped[80*k +: 80];
      map_symbol_q[8*k +: 8] <= map_symbol[8*k +: 8];
    end
  end

  always_ff @(posedge map_clock[0]) begin
    map_half_q  <= phase_q;
    map_lone_q  <= line_lone;
    map_merge_q <= phase_q ? line_entry_q.merge : head_entry.merge;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_valid_q <= 1'b0;
    end
    else begin
      map_valid_q <= line_start | line_half1;
    end
  end

  // Codeword k of the half: symbol i from beats 2k (bits 3:0) and 2k+1 (7:4)
  logic [3:0][79:0] map_codeword;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 10; i++) begin
        map_codeword[k][8*i +: 8] = {map_q[40*(2*k+1) + 4*i +: 4], map_q[40*(2*k) + 4*i +: 4]};
      end
    end
  end

  // ==========================================================================
  // Decode, line class and return
  // ==========================================================================
  logic [255:0]  return_data;
  logic          return_poison;
  logic [7:0]    return_tag;
  logic          return_last;
  logic          overrun_q;
  logic          merge_launch;
  logic [5:0]    merge_slot;
  logic [31:0]   merge_address;
  logic [255:0]  merge_read_data;
  logic          line_valid_q;
  logic [1:0]    line_class_q;
  logic [3:0]    line_device_q;
  logic [7:0]    line_mask_q;
  logic          line_poison_q;
  logic          line_lone_q;
  logic [7:0]    event_tag;
  logic          event_merge;
  logic [31:0]   event_address;

  if (DECODE_LANES == 4) begin : g_four_lanes

    // ------------------------------------------------------------------------
    // Lanes: a half a cycle
    // ------------------------------------------------------------------------
    logic [3:0][9:0]  lane_device;
    logic [3:0]       lane_address_error;
    logic [3:0]       lane_uncorrectable;
    logic [3:0][63:0] lane_data;
    logic [3:0]       syndrome_clock;
    logic [3:0]       locate_clock;
    logic [3:0]       correct_clock;

    // Stage tokens: syndrome (cycle 3 for half 0), locate (4), correct (5)
    logic syndrome_valid_q;
    logic syndrome_half_q;
    logic syndrome_lone_q;
    logic syndrome_merge_q;
    logic locate_valid_q;
    logic locate_half_q;
    logic locate_lone_q;
    logic locate_merge_q;
    logic correct_valid_q;
    logic correct_half_q;
    logic correct_merge_q;

    // Each stage loads only when the stage before it holds a half
    for (genvar l = 0; l < 4; l++) begin : g_lane
      ecc_clock_gate u_syndrome_gate (
        .clk       (clk),
        .enable    (map_valid_q),
        .scan_en   (scan_en),
        .gated_clk (syndrome_clock[l])
      );

      ecc_clock_gate u_locate_gate (
        .clk       (clk),
        .enable    (syndrome_valid_q),
        .scan_en   (scan_en),
        .gated_clk (locate_clock[l])
      );

      ecc_clock_gate u_correct_gate (
        .clk       (clk),
        .enable    (locate_valid_q),
        .scan_en   (scan_en),
        .gated_clk (correct_clock[l])
      );

      ecc_decode_lane u_lane (
        .syndrome_clk   (syndrome_clock[l]),
        .locate_clk     (locate_clock[l]),
        .correct_clk    (correct_clock[l]),
        .codeword       (map_codeword[l]),
        .address_symbol (map_symbol_q[8*l +: 8]),
        .device         (lane_device[l]),
        .address_error  (lane_address_error[l]),
        .uncorrectable  (lane_uncorrectable[l]),
        .data           (lane_data[l])
      );
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        syndrome_valid_q <= 1'b0;
        locate_valid_q   <= 1'b0;
        correct_valid_q  <= 1'b0;
      end
      else begin
        syndrome_valid_q <= map_valid_q;
        locate_valid_q   <= syndrome_valid_q;
        correct_valid_q  <= locate_valid_q;
      end
    end

    // Tokens ride on lane 0's stage clocks
    always_ff @(posedge syndrome_clock[0]) begin
      syndrome_half_q  <= map_half_q;
      syndrome_lone_q  <= map_lone_q;
      syndrome_merge_q <= map_merge_q;
    end

    always_ff @(posedge locate_clock[0]) begin
      locate_half_q  <= syndrome_half_q;
      locate_lone_q  <= syndrome_lone_q;
      locate_merge_q <= syndrome_merge_q;
    end

    always_ff @(posedge correct_clock[0]) begin
      correct_half_q  <= locate_half_q;
      correct_merge_q <= locate_merge_q;
    end

    // ------------------------------------------------------------------------
    // Descriptor: held through cycles 4-5, then 6-7
    // ------------------------------------------------------------------------
    logic          class_cycle;
    expect_entry_t locate_entry_q;
    logic [7:0]    result_tag_q;
    logic          result_merge_q;
    logic [31:0]   result_address_q;
    logic          locate_entry_clock;
    logic          result_entry_clock;

    assign class_cycle = locate_valid_q & locate_half_q;

    ecc_clock_gate u_locate_entry_gate (
      .clk       (clk),
      .enable    (map_valid_q & map_half_q),
      .scan_en   (scan_en),
      .gated_clk (locate_entry_clock)
    );

    always_ff @(posedge locate_entry_clock) begin
      locate_entry_q <= line_entry_q;
    end

    ecc_clock_gate u_result_entry_gate (
      .clk       (clk),
      .enable    (class_cycle),
      .scan_en   (scan_en),
      .gated_clk (result_entry_clock)
    );

    always_ff @(posedge result_entry_clock) begin
      result_tag_q     <= locate_entry_q.tag;
      result_merge_q   <= locate_entry_q.merge;
      result_address_q <= locate_entry_q.address;
    end

    // ------------------------------------------------------------------------
    // Line class in cycle 5
    // ------------------------------------------------------------------------
    logic line_poison;

    ecc_line_class #(
      .LANES (4)
    ) u_line_class (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .batch_valid   (locate_valid_q),
      .batch_index   ({1'b0, locate_half_q}),
      .device        (lane_device),
      .address_error (lane_address_error),
      .uncorrectable (lane_uncorrectable),
      .lone          (locate_lone_q),
      .line_poison   (line_poison),
      .line_valid_q  (line_valid_q),
      .line_class_q  (line_class_q),
      .line_device_q (line_device_q),
      .line_mask_q   (line_mask_q),
      .line_poison_q (line_poison_q),
      .line_lone_q   (line_lone_q)
    );

    // ------------------------------------------------------------------------
    // Return FIFO admission: half 0 in cycle 5, half 1 in cycle 6
    // ------------------------------------------------------------------------
    logic return_candidate;
    logic admit;
    logic admitted_q;

    assign return_candidate = correct_valid_q & ~correct_merge_q;
    assign admit            = (return_count <= 4'd6);
    assign return_push      = return_candidate & (correct_half_q ? admitted_q : admit);
    assign return_data      = lane_data;
    assign return_poison    = correct_half_q ? line_poison_q : line_poison;
    assign return_tag       = correct_half_q ? result_tag_q : locate_entry_q.tag;
    assign return_last      = correct_half_q;

    always_ff @(posedge clk) begin
      if (return_candidate & ~correct_half_q) begin
        admitted_q <= admit;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        overrun_q <= 1'b0;
      end
      else begin
        overrun_q <= return_candidate & ~correct_half_q & ~admit;
      end
    end

    assign event_tag     = result_tag_q;
    assign event_merge   = result_merge_q;
    assign event_address = result_address_q;

    // ------------------------------------------------------------------------
    // MERGE: launch in X-4, read data delayed to X-3 and X-2
    // ------------------------------------------------------------------------
    logic         delay_load;
    logic         delay1_valid_q;
    logic [255:0] delay1_q;
    logic [255:0] delay2_q;
    logic         delay1_clock;
    logic         delay2_clock;

    assign merge_launch  = class_cycle & locate_merge_q;
    assign merge_slot    = locate_entry_q.slot;
    assign merge_address = locate_entry_q.address;
    assign delay_load    = correct_valid_q & correct_merge_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        delay1_valid_q <= 1'b0;
      end
      else begin
        delay1_valid_q <= delay_load;
      end
    end

    ecc_clock_gate u_delay1_gate (
      .clk       (clk),
      .enable    (delay_load),
      .scan_en   (scan_en),
      .gated_clk (delay1_clock)
    );

    always_ff @(posedge delay1_clock) begin
      delay1_q <= lane_data;
    end

    ecc_clock_gate u_delay2_gate (
      .clk       (clk),
      .enable    (delay1_valid_q),
      .scan_en   (scan_en),
      .gated_clk (delay2_clock)
    );

    always_ff @(posedge delay2_clock) begin
      delay2_q <= delay1_q;
    end

    assign merge_read_data = delay2_q;

  end
  else begin : g_three_lanes

    // ------------------------------------------------------------------------
    // Lanes: codewords 0-2, 3-5 and 6-7 in three cycles
    // ------------------------------------------------------------------------
    // Codeword 3 waits one cycle and codewords 6 and 7 wait one cycle in a
    // two-codeword holding register. Lines come at least three cycles apart.
    logic [1:0]       batch_index;
    logic             batch_valid;
    logic             batch2_q;
    logic [1:0][87:0] wait_q;
    logic             wait_clock;

    assign batch_valid = map_valid_q | batch2_q;
    assign batch_index = batch2_q ? 2'd2 : {1'b0, map_half_q};

    always_ff @(posedge clk) begin
      if (rst) begin
        batch2_q <= 1'b0;
      end
      else begin
        batch2_q <= map_valid_q & map_half_q;
      end
    end

    ecc_clock_gate u_wait_gate (
      .clk       (clk),
      .enable    (map_valid_q),
      .scan_en   (scan_en),
      .gated_clk (wait_clock)
    );

    always_ff @(posedge wait_clock) begin
      if (map_half_q) begin
        wait_q[0] <= {map_symbol_q[23:16], map_codeword[2]};
        wait_q[1] <= {map_symbol_q[31:24], map_codeword[3]};
      end
      else begin
        wait_q[0] <= {map_symbol_q[31:24], map_codeword[3]};
      end
    end

    logic [2:0][87:0] lane_input;

    // Lane 2 carries no codeword in batch 2
    always_comb begin
      if (batch2_q) begin
        lane_input[0] = wait_q[0];
        lane_input[1] = wait_q[1];
        lane_input[2] = wait_q[1];
      end
      else if (map_half_q) begin
        lane_input[0] = wait_q[0];
        lane_input[1] = {map_symbol_q[7:0], map_codeword[0]};
        lane_input[2] = {map_symbol_q[15:8], map_codeword[1]};
      end
      else begin
        lane_input[0] = {map_symbol_q[7:0], map_codeword[0]};
        lane_input[1] = {map_symbol_q[15:8], map_codeword[1]};
        lane_input[2] = {map_symbol_q[23:16], map_codeword[2]};
      end
    end

    logic [2:0][9:0]  lane_device;
    logic [2:0]       lane_address_error;
    logic [2:0]       lane_uncorrectable;
    logic [2:0][63:0] lane_data;
    logic [2:0]       syndrome_clock;
    logic [2:0]       locate_clock;
    logic [2:0]       correct_clock;

    // Stage tokens: syndrome (cycle 3 for batch 0), locate (4), correct (5)
    logic       syndrome_valid_q;
    logic [1:0] syndrome_batch_q;
    logic       syndrome_lone_q;
    logic       syndrome_merge_q;
    logic       locate_valid_q;
    logic [1:0] locate_batch_q;
    logic       locate_lone_q;
    logic       locate_merge_q;
    logic       correct_valid_q;
    logic [1:0] correct_batch_q;
    logic       correct_merge_q;
    logic       batch_lone;
    logic       batch_merge;
    logic       lone_q;

    // Each stage loads only when the stage before it holds a batch
    for (genvar l = 0; l < 3; l++) begin : g_lane
      ecc_clock_gate u_syndrome_gate (
        .clk       (clk),
        .enable    (batch_valid),
        .scan_en   (scan_en),
        .gated_clk (syndrome_clock[l])
      );

      ecc_clock_gate u_locate_gate (
        .clk       (clk),
        .enable    (syndrome_valid_q),
        .scan_en   (scan_en),
        .gated_clk (locate_clock[l])
      );

      ecc_clock_gate u_correct_gate (
        .clk       (clk),
        .enable    (locate_valid_q),
        .scan_en   (scan_en),
        .gated_clk (correct_clock[l])
      );

      ecc_decode_lane u_lane (
        .syndrome_clk   (syndrome_clock[l]),
        .locate_clk     (locate_clock[l]),
        .correct_clk    (correct_clock[l]),
        .codeword       (lane_input[l][79:0]),
        .address_symbol (lane_input[l][87:80]),
        .device         (lane_device[l]),
        .address_error  (lane_address_error[l]),
        .uncorrectable  (lane_uncorrectable[l]),
        .data           (lane_data[l])
      );
    end

    // A lone half 0 is known when half 1 is mapped and stays with batch 2
    always_ff @(posedge clk) begin
      lone_q <= map_lone_q;
    end

    assign batch_lone  = batch2_q ? lone_q : map_lone_q;
    assign batch_merge = batch2_q ? syndrome_merge_q : map_merge_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        syndrome_valid_q <= 1'b0;
        locate_valid_q   <= 1'b0;
        correct_valid_q  <= 1'b0;
      end
      else begin
        syndrome_valid_q <= batch_valid;
        locate_valid_q   <= syndrome_valid_q;
        correct_valid_q  <= locate_valid_q;
      end
    end

    // Tokens ride on lane 0's stage clocks
    always_ff @(posedge syndrome_clock[0]) begin
      syndrome_batch_q <= batch_index;
      syndrome_lone_q  <= batch_lone;
      syndrome_merge_q <= batch_merge;
    end

    always_ff @(posedge locate_clock[0]) begin
      locate_batch_q <= syndrome_batch_q;
      locate_lone_q  <= syndrome_lone_q;
      locate_merge_q <= syndrome_merge_q;
    end

    always_ff @(posedge correct_clock[0]) begin
      correct_batch_q <= locate_batch_q;
      correct_merge_q <= locate_merge_q;
    end

    // ------------------------------------------------------------------------
    // Descriptor: held through cycles 5-7
    // ------------------------------------------------------------------------
    expect_entry_t locate_entry_q;
    logic          locate_entry_clock;

    ecc_clock_gate u_locate_entry_gate (
      .clk       (clk),
      .enable    (batch2_q),
      .scan_en   (scan_en),
      .gated_clk (locate_entry_clock)
    );

    always_ff @(posedge locate_entry_clock) begin
      locate_entry_q <= line_entry_q;
    end

    // ------------------------------------------------------------------------
    // Line class in cycle 6
    // ------------------------------------------------------------------------
    logic line_poison;

    ecc_line_class #(
      .LANES (3)
    ) u_line_class (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .batch_valid   (locate_valid_q),
      .batch_index   (locate_batch_q),
      .device        (lane_device),
      .address_error (lane_address_error),
      .uncorrectable (lane_uncorrectable),
      .lone          (locate_lone_q),
      .line_poison   (line_poison),
      .line_valid_q  (line_valid_q),
      .line_class_q  (line_class_q),
      .line_device_q (line_device_q),
      .line_mask_q   (line_mask_q),
      .line_poison_q (line_poison_q),
      .line_lone_q   (line_lone_q)
    );

    // ------------------------------------------------------------------------
    // Halves from batches
    // ------------------------------------------------------------------------
    // Half 0 is codewords 0-2 (held) and 3 (lane 0 of batch 1) in cycle 6,
    // half 1 is codewords 4-5 (held) and 6-7 (lanes 0-1 of batch 2) in cycle 7
    logic [2:0][63:0] held_q;
    logic             held_clock;
    logic             correct_half;

    ecc_clock_gate u_held_gate (
      .clk       (clk),
      .enable    (correct_valid_q & (correct_batch_q != 2'd2)),
      .scan_en   (scan_en),
      .gated_clk (held_clock)
    );

    always_ff @(posedge held_clock) begin
      if (correct_batch_q == 2'd0) begin
        held_q <= lane_data;
      end
      else begin
        held_q[0] <= lane_data[1];
        held_q[1] <= lane_data[2];
      end
    end

    assign correct_half = (correct_batch_q == 2'd2);
    assign return_data  = correct_half ? {lane_data[1], lane_data[0], held_q[1], held_q[0]}
                                       : {lane_data[0], held_q[2], held_q[1], held_q[0]};

    // ------------------------------------------------------------------------
    // Return FIFO admission: half 0 in cycle 6, half 1 in cycle 7
    // ------------------------------------------------------------------------
    logic return_candidate;
    logic admit;
    logic admitted_q;

    assign return_candidate = correct_valid_q & (correct_batch_q != 2'd0) & ~correct_merge_q;
    assign admit            = (return_count <= 4'd6);
    assign return_push      = return_candidate & (correct_half ? admitted_q : admit);
    assign return_poison    = correct_half ? line_poison_q : line_poison;
    assign return_tag       = locate_entry_q.tag;
    assign return_last      = correct_half;

    always_ff @(posedge clk) begin
      if (return_candidate & ~correct_half) begin
        admitted_q <= admit;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        overrun_q <= 1'b0;
      end
      else begin
        overrun_q <= return_candidate & ~correct_half & ~admit;
      end
    end

    assign event_tag     = locate_entry_q.tag;
    assign event_merge   = locate_entry_q.merge;
    assign event_address = locate_entry_q.address;

    // ------------------------------------------------------------------------
    // MERGE: launch in X-4, read data delayed to X-3 and X-2
    // ------------------------------------------------------------------------
    logic         delay_load;
    logic [255:0] delay_q;
    logic         delay_clock;

    assign merge_launch  = locate_valid_q & (locate_batch_q == 2'd1) & locate_merge_q;
    assign merge_slot    = locate_entry_q.slot;
    assign merge_address = locate_entry_q.address;
    assign delay_load    = correct_valid_q & (correct_batch_q != 2'd0) & correct_merge_q;

    ecc_clock_gate u_delay_gate (
      .clk       (clk),
      .enable    (delay_load),
      .scan_en   (scan_en),
      .gated_clk (delay_clock)
    );

    always_ff @(posedge delay_clock) begin
      delay_q <= return_data;
    end

    assign merge_read_data = delay_q;

  end

  // ==========================================================================
  // Return FIFO
  // ==========================================================================
  ecc_return_fifo #(
    .DEPTH (8)
  ) u_return_fifo (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (return_push),
    .push_data   (return_data),
    .push_poison (return_poison),
    .push_tag    (return_tag),
    .push_last   (return_last),
    .rd_valid    (fab_rd_valid),
    .rd_ready    (fab_rd_ready),
    .rd_data     (fab_rd_data),
    .rd_poison   (fab_rd_poison),
    .rd_tag      (fab_rd_tag),
    .rd_last     (fab_rd_last),
    .count       (return_count)
  );

  // ==========================================================================
  // Write schedule
  // ==========================================================================
  logic        read_lo;
  logic [5:0]  read_lo_slot;
  logic        read_hi;
  logic [5:0]  read_hi_slot;
  logic        stage_valid;
  logic        stage_half;
  logic        stage_merge;
  logic        stage_poison;
  logic [31:0] stage_address;
  logic        collision;
  logic [5:0]  collision_slot;

  ecc_write_schedule u_write_schedule (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .write_request     (write_request),
    .write_slot        (command_slot_q),
    .write_address     (command_address_q),
    .merge_reserve     (line_start & head_entry.merge),
    .merge_launch      (merge_launch),
    .merge_slot        (merge_slot),
    .merge_address     (merge_address),
    .merge_line_poison (line_poison_q),
    .read_lo           (read_lo),
    .read_lo_slot      (read_lo_slot),
    .read_hi           (read_hi),
    .read_hi_slot      (read_hi_slot),
    .free_valid        (sch_free_valid),
    .free_slot         (sch_free_slot),
    .stage_valid       (stage_valid),
    .stage_half        (stage_half),
    .stage_merge       (stage_merge),
    .stage_poison      (stage_poison),
    .stage_address     (stage_address),
    .collision         (collision),
    .collision_slot    (collision_slot)
  );

  // ==========================================================================
  // Write buffer
  // ==========================================================================
  logic [255:0] buffer_lo;
  logic [255:0] buffer_hi;
  logic [63:0]  buffer_mask;

  ecc_write_buffer u_write_buffer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .fab_wr_valid (fab_wr_valid),
    .fab_wr_ready (fab_wr_ready),
    .fab_wr_data  (fab_wr_data),
    .fab_wr_be    (fab_wr_be),
    .fab_wr_slot  (fab_wr_slot),
    .fab_wr_half  (fab_wr_half),
    .read_lo      (read_lo),
    .read_lo_slot (read_lo_slot),
    .read_hi      (read_hi),
    .read_hi_slot (read_hi_slot),
    .lo_data      (buffer_lo),
    .mask         (buffer_mask),
    .hi_data      (buffer_hi)
  );

  // ==========================================================================
  // Merge (X-3 for half 0, X-2 for half 1)
  // ==========================================================================
  logic [31:0]  mask_hi_q;
  logic         mask_hi_clock;
  logic [255:0] merged;
  logic [255:0] merged_q;
  logic [31:0]  merged_symbol_q;
  logic         merged_valid_q;
  logic         merged_half_q;
  logic         merged_poison_q;

  // Byte enables of half 1 are read with half 0 and wait one cycle
  ecc_clock_gate u_mask_hi_gate (
    .clk       (clk),
    .enable    (read_hi),
    .scan_en   (scan_en),
    .gated_clk (mask_hi_clock)
  );

  always_ff @(posedge mask_hi_clock) begin
    mask_hi_q <= buffer_mask[63:32];
  end

  ecc_merge u_merge (
    .buffer_data   (stage_half ? buffer_hi : buffer_lo),
    .byte_enable   (stage_half ? mask_hi_q : buffer_mask[31:0]),
    .read_data     (merge_read_data),
    .use_read_data (stage_merge),
    .merged        (merged)
  );

  always_ff @(posedge clk) begin
    merged_q        <= merged;
    merged_symbol_q <= stage_half ? high_address_symbols(stage_address) : low_address_symbols(stage_address);
    merged_half_q   <= stage_half;
    merged_poison_q <= stage_poison;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merged_valid_q <= 1'b0;
    end
    else begin
      merged_valid_q <= stage_valid;
    end
  end

  // ==========================================================================
  // Encode (X-2 for half 0, X-1 for half 1)
  // ==========================================================================
  logic [3:0][79:0] encoded;
  logic             encoded_valid_q;

  for (genvar l = 0; l < 4; l++) begin : g_encode
    logic [7:0] poison_pattern;

    assign poison_pattern = merged_poison_q ? (merged_half_q ? poison_constant(l + 4) : poison_constant(l))
                                            : 8'h00;

    ecc_encode_lane u_lane (
      .clk            (clk),
      .data           (merged_q[64*l +: 64]),
      .address_symbol (merged_symbol_q[8*l +: 8]),
      .poison_pattern (poison_pattern),
      .codeword       (encoded[l])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      encoded_valid_q <= 1'b0;
    end
    else begin
      encoded_valid_q <= merged_valid_q;
    end
  end

  // ==========================================================================
  // Write map and DFI output register (X-1 for half 0)
  // ==========================================================================
  logic [319:0] encoded_nibbles;
  logic [319:0] write_mapped;
  logic [319:0] dfi_wrdata_q;
  logic         dfi_wrdata_en_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 10; i++) begin
        encoded_nibbles[40*(2*k) + 4*i +: 4]   = encoded[k][8*i +: 4];
        encoded_nibbles[40*(2*k+1) + 4*i +: 4] = encoded[k][8*i + 4 +: 4];
      end
    end
  end

  ecc_remap u_write_map (
    .source (encoded_nibbles),
    .map    (wr_map),
    .result (write_mapped)
  );

  always_ff @(posedge clk) begin
    dfi_wrdata_q <= write_mapped;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dfi_wrdata_en_q <= 1'b0;
    end
    else begin
      dfi_wrdata_en_q <= encoded_valid_q;
    end
  end

  assign dfi_wrdata    = dfi_wrdata_q;
  assign dfi_wrdata_en = dfi_wrdata_en_q;

  // ==========================================================================
  // Error log
  // ==========================================================================
  ecc_error_log u_error_log (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .line_valid     (line_valid_q),
    .line_class     (line_class_q),
    .line_device    (line_device_q),
    .line_cw_mask   (line_mask_q),
    .line_tag       (event_tag),
    .line_merge     (event_merge),
    .line_address   (event_address),
    .overrun        (overrun_q),
    .overrun_tag    (event_tag),
    .collision      (collision),
    .collision_slot (collision_slot),
    .dfi_protocol   (discard_q | (line_valid_q & line_lone_q)),
    .threshold      (threshold),
    .reg_write      (log_write),
    .reg_read       (log_read),
    .reg_offset     (log_offset),
    .reg_wdata      (log_wdata),
    .reg_rdata      (log_rdata),
    .events         (events)
  );

endmodule
