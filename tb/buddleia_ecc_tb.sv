// ============================================================================
// buddleia_ecc_tb.sv   self-checking top-level testbench of buddleia_ecc
// ============================================================================
`timescale 1ns / 1ps

module buddleia_ecc_tb;

  import buddleia_ecc_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  string test_name;
  int    seed;
  int    lanes;
  real   period_ns;
  real   reg_period_ns;
  int    read_latency;
  int    read_spacing;
  int    phy_latency;
  int    merge_latency;
  int    write_latency;
  int    cycle_limit;
  int    vector_stride;
  int    repeats;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk_core;
  logic         clk_reg;
  logic         rst_core_n;
  logic         rst_reg_n;

  logic [319:0] dfi_rddata       [2];
  logic         dfi_rddata_valid [2];
  logic [319:0] dfi_wrdata       [2];
  logic         dfi_wrdata_en    [2];
  logic         fab_rd_valid     [2];
  logic         fab_rd_ready     [2];
  logic [255:0] fab_rd_data      [2];
  logic         fab_rd_poison    [2];
  logic [7:0]   fab_rd_tag       [2];
  logic         fab_rd_last      [2];
  logic         fab_wr_valid     [2];
  logic         fab_wr_ready     [2];
  logic [255:0] fab_wr_data      [2];
  logic [31:0]  fab_wr_be        [2];
  logic [5:0]   fab_wr_slot      [2];
  logic         fab_wr_half      [2];
  logic         sch_cmd_valid    [2];
  logic         sch_cmd_ready    [2];
  logic [1:0]   sch_cmd_op       [2];
  logic [1:0]   sch_cmd_rank     [2];
  logic [2:0]   sch_cmd_bg       [2];
  logic [1:0]   sch_cmd_bank     [2];
  logic [17:0]  sch_cmd_row      [2];
  logic [6:0]   sch_cmd_col      [2];
  logic [7:0]   sch_cmd_tag      [2];
  logic [5:0]   sch_cmd_slot     [2];
  logic         sch_free_valid   [2];
  logic [5:0]   sch_free_slot    [2];

  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic         scan_en;
  logic         scan_mode;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  buddleia_ecc dut (
    .clk_core           (clk_core),
    .clk_reg            (clk_reg),
    .rst_core_n         (rst_core_n),
    .rst_reg_n          (rst_reg_n),
    .dfi_a_rddata       (dfi_rddata[0]),
    .dfi_a_rddata_valid (dfi_rddata_valid[0]),
    .dfi_a_wrdata       (dfi_wrdata[0]),
    .dfi_a_wrdata_en    (dfi_wrdata_en[0]),
    .fab_a_rd_valid     (fab_rd_valid[0]),
    .fab_a_rd_ready     (fab_rd_ready[0]),
    .fab_a_rd_data      (fab_rd_data[0]),
    .fab_a_rd_poison    (fab_rd_poison[0]),
    .fab_a_rd_tag       (fab_rd_tag[0]),
    .fab_a_rd_last      (fab_rd_last[0]),
    .fab_a_wr_valid     (fab_wr_valid[0]),
    .fab_a_wr_ready     (fab_wr_ready[0]),
    .fab_a_wr_data      (fab_wr_data[0]),
    .fab_a_wr_be        (fab_wr_be[0]),
    .fab_a_wr_slot      (fab_wr_slot[0]),
    .fab_a_wr_half      (fab_wr_half[0]),
    .sch_a_cmd_valid    (sch_cmd_valid[0]),
    .sch_a_cmd_ready    (sch_cmd_ready[0]),
    .sch_a_cmd_op       (sch_cmd_op[0]),
    .sch_a_cmd_rank     (sch_cmd_rank[0]),
    .sch_a_cmd_bg       (sch_cmd_bg[0]),
    .sch_a_cmd_bank     (sch_cmd_bank[0]),
    .sch_a_cmd_row      (sch_cmd_row[0]),
    .sch_a_cmd_col      (sch_cmd_col[0]),
    .sch_a_cmd_tag      (sch_cmd_tag[0]),
    .sch_a_cmd_slot     (sch_cmd_slot[0]),
    .sch_a_free_valid   (sch_free_valid[0]),
    .sch_a_free_slot    (sch_free_slot[0]),
    .dfi_b_rddata       (dfi_rddata[1]),
    .dfi_b_rddata_valid (dfi_rddata_valid[1]),
    .dfi_b_wrdata       (dfi_wrdata[1]),
    .dfi_b_wrdata_en    (dfi_wrdata_en[1]),
    .fab_b_rd_valid     (fab_rd_valid[1]),
    .fab_b_rd_ready     (fab_rd_ready[1]),
    .fab_b_rd_data      (fab_rd_data[1]),
    .fab_b_rd_poison    (fab_rd_poison[1]),
    .fab_b_rd_tag       (fab_rd_tag[1]),
    .fab_b_rd_last      (fab_rd_last[1]),
    .fab_b_wr_valid     (fab_wr_valid[1]),
    .fab_b_wr_ready     (fab_wr_ready[1]),
    .fab_b_wr_data      (fab_wr_data[1]),
    .fab_b_wr_be        (fab_wr_be[1]),
    .fab_b_wr_slot      (fab_wr_slot[1]),
    .fab_b_wr_half      (fab_wr_half[1]),
    .sch_b_cmd_valid    (sch_cmd_valid[1]),
    .sch_b_cmd_ready    (sch_cmd_ready[1]),
    .sch_b_cmd_op       (sch_cmd_op[1]),
    .sch_b_cmd_rank     (sch_cmd_rank[1]),
    .sch_b_cmd_bg       (sch_cmd_bg[1]),
    .sch_b_cmd_bank     (sch_cmd_bank[1]),
    .sch_b_cmd_row      (sch_cmd_row[1]),
    .sch_b_cmd_col      (sch_cmd_col[1]),
    .sch_b_cmd_tag      (sch_cmd_tag[1]),
    .sch_b_cmd_slot     (sch_cmd_slot[1]),
    .sch_b_free_valid   (sch_free_valid[1]),
    .sch_b_free_slot    (sch_free_slot[1]),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .reg_irq            (reg_irq),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  int  cycle;
  int  errors;
  int  notes;
  bit  finishing;

  bit  core_judge;
  bit  core_reset_low;
  int  core_reset_start;
  int  core_release;
  int  reset_acts;
  int  cmd_ready_due;
  int  wr_ready_due;
  bit  blackout [2];

  bit  reg_judge;
  int  reg_low_cycles;
  bit  reg_ack_previous;
  int  reg_request_cycle;
  int  reg_ack_cycle;

  int          register_kinds     [$];
  logic [11:0] register_addresses [$];
  logic [31:0] register_data      [$];
  logic [31:0] register_result;
  int          register_requested;
  int          register_completed;

  // lines, commands and fabric writes
  line_t    lines            [int];
  int       command_done     [int];
  int       fabric_done      [int];
  int       next_id;
  command_t command_queue    [2][$];
  fabric_t  fabric_queue     [2][$];
  int       phy_queue        [2][$];
  int       expect_queue     [2][$];
  int       return_queue     [2][$];
  int       return_half      [2];
  int       last_transfer    [2];
  int       last_read_accept [2];
  int       last_arrival     [2];
  int       issue_spacing    [2];
  int       queue_peak       [2];
  int       slot_last_command [2][64];
  logic [7:0] next_tag       [2];
  int       next_slot        [2];

  // DFI write slots, keyed by subchannel and cycle
  int       write_at         [longint];
  int       free_at          [longint];
  bit       reserved         [longint];
  bit       booked           [longint];

  // fabric read side
  int       ready_mode       [2];
  int       stall_chance     [2];
  int       stall_period     [2];
  int       stall_from       [2];
  int       stall_to         [2];
  int       stall_used       [2];
  int       last_stall       [2];
  bit       tolerant         [2];
  int       dropped          [2];
  int       fifo_previous    [2];
  int       idle_since       [2];

  // wide stimulus by command
  logic [639:0] stimulus_flip   [int];
  logic [639:0] stimulus_burst  [int];
  logic [639:0] vector_expected [int];

  // memory images
  logic [639:0]  dram           [logic [32:0]];
  bit            dram_unknown   [logic [32:0]];
  buffer_entry_t buffer_history [256][$];

  // figures
  bit       measure_reads;
  bit       measure_writes;
  int       read_marks       [2][$];
  int       write_marks      [2][$];
  int       read_latency_max;
  int       merge_latency_max;
  int       merges_seen;
  int       mixed_neighbours;
  int       last_write_op    [2];
  int       last_write_cycle [2];
  int       wr_ready_drops;
  bit       paired_halves;
  int       half_accept        [2][2];
  int       half_accept_before [2][2];
  int       last_accept        [2];
  bit       last_accept_half   [2];

  // run statistics
  int       count_halves;
  int       count_poisoned;
  int       count_write_halves;
  int       count_frees;
  int       count_registers;
  int       count_collisions;
  int       count_classes    [4];

  // ==========================================================================
  // Register model
  // ==========================================================================
  logic [5:0]  model_events        [2];
  logic [31:0] model_irq_enable;
  logic [39:0] model_rd_map        [2];
  logic [39:0] model_wr_map        [2];
  logic [15:0] model_threshold     [2];
  logic [15:0] model_dev_count     [2][10];
  logic [15:0] model_uncorr        [2];
  logic [15:0] model_addr_err      [2];
  bit          model_log_valid     [2];
  logic [1:0]  model_log_class     [2];
  logic [3:0]  model_log_device    [2];
  logic [7:0]  model_log_mask      [2];
  logic [7:0]  model_log_tag       [2];
  bit          model_log_merge     [2];
  logic [31:0] model_log_address   [2];
  int          model_overrun_tags  [2][$];
  logic [5:0]  model_collision_slot [2];

  // ==========================================================================
  // Utilities
  // ==========================================================================
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    notes++;
    $display("note cycle %0d: %s", cycle, message);
  endfunction

  function automatic void phase(input string name);
    $display("cycle %0d: %s", cycle, name);
  endfunction

  function automatic logic [31:0] random32();
    return random_source::next32();
  endfunction

  function automatic int random_below(input int limit);
    return random_source::below(limit);
  endfunction

  function automatic logic [255:0] random256();
    return random_source::bits256();
  endfunction

  function automatic logic [319:0] random320();
    return random_source::bits320();
  endfunction

  function automatic logic [511:0] random512();
    return {random256(), random256()};
  endfunction

  function automatic logic [7:0] random_nonzero();
    return random_source::nonzero();
  endfunction

  function automatic longint cycle_key(input int s, input int c);
    return (longint'(s) <<< 32) + longint'(c);
  endfunction

  function automatic logic [32:0] dram_key(input int s, input logic [31:0] address);
    return {1'(s), address};
  endfunction

  function automatic string subchannel_name(input int s);
    return (s == 0) ? "A" : "B";
  endfunction

  function automatic string burst_difference(input logic [639:0] expected, input logic [639:0] seen, input int half);
    logic [3:0] e;
    logic [3:0] v;
    for (int b = 8 * half; b < 8 * half + 8; b++)
      for (int n = 0; n < 10; n++) begin
        e = expected[40 * b + 4 * n +: 4];
        v = seen[40 * b + 4 * n +: 4];
        if (e !== v)
          return $sformatf("first difference at beat %0d (codeword %0d) DFI lane %0d: expected %h seen %h",
                           b, b / 2, n, e, v);
      end
    return "no difference";
  endfunction

  // ==========================================================================
  // Memory images
  // ==========================================================================
  function automatic logic [639:0] dram_read(input int s, input logic [31:0] address);
    logic [32:0] key;
    key = dram_key(s, address);
    if (dram_unknown.exists(key))
      fail($sformatf("testbench: %s reads 0x%08h, whose content a reset left unknown", subchannel_name(s), address));
    if (dram.exists(key))
      return dram[key];
    return ecc_reference::encode_line(random_source::line_data(s, address), address, 0, IDENTITY_MAP);
  endfunction

  function automatic int buffer_index(input int s, input logic [5:0] slot, input bit half);
    return s * 128 + int'(slot) * 2 + int'(half);
  endfunction

  // Content seen by a buffer read in read_cycle: writes accepted 3 or more cycles
  // earlier are visible, those accepted in the two cycles before are undefined.
  function automatic void buffer_lookup(input int s, input logic [5:0] slot, input bit half, input int read_cycle,
                                        output logic [255:0] data, output logic [31:0] enable,
                                        output bit known, output bit ambiguous);
    int index;
    index     = buffer_index(s, slot, half);
    known     = 0;
    ambiguous = 0;
    data      = '0;
    enable    = '0;
    for (int i = 0; i < buffer_history[index].size(); i++) begin
      if (buffer_history[index][i].cycle <= read_cycle - 3) begin
        data   = buffer_history[index][i].data;
        enable = buffer_history[index][i].enable;
        known  = 1;
      end else if (buffer_history[index][i].cycle < read_cycle)
        ambiguous = 1;
    end
  endfunction

  function automatic void buffer_store(input int s, input fabric_t item, input int c);
    buffer_entry_t entry;
    int            index;
    index        = buffer_index(s, item.slot, item.half);
    entry.cycle  = c;
    entry.data   = item.data;
    entry.enable = item.enable;
    buffer_history[index].push_back(entry);
    while (buffer_history[index].size() > 6)
      void'(buffer_history[index].pop_front());
  endfunction

  // ==========================================================================
  // Register model
  // ==========================================================================
  function automatic void model_core_reset();
    for (int s = 0; s < 2; s++) begin
      model_events[s]         = '0;
      model_rd_map[s]         = IDENTITY_MAP;
      model_wr_map[s]         = IDENTITY_MAP;
      model_threshold[s]      = '0;
      model_uncorr[s]         = '0;
      model_addr_err[s]       = '0;
      model_log_valid[s]      = 0;
      model_log_class[s]      = '0;
      model_log_device[s]     = '0;
      model_log_mask[s]       = '0;
      model_log_tag[s]        = '0;
      model_log_merge[s]      = 0;
      model_log_address[s]    = '0;
      model_collision_slot[s] = '0;
      model_overrun_tags[s].delete();
      for (int d = 0; d < 10; d++)
        model_dev_count[s][d] = '0;
    end
    model_irq_enable = '0;
  endfunction

  function automatic void model_event(input int s, input int bit_index);
    model_events[s][bit_index] = 1'b1;
  endfunction

  function automatic logic [15:0] saturating_increment(input logic [15:0] value);
    return (value == 16'hFFFF) ? value : value + 16'd1;
  endfunction

  function automatic bit model_irq();
    logic [31:0] status;
    status = {18'b0, model_events[1], 2'b0, model_events[0]};
    return |(status & model_irq_enable);
  endfunction

  function automatic void model_register_write(input logic [11:0] address, input logic [31:0] data);
    logic [11:0] word;
    int          s;
    logic [7:0]  offset;
    word = {address[11:2], 2'b00};
    if (word == 12'h004) begin
      model_events[0] = model_events[0] & ~data[5:0];
      model_events[1] = model_events[1] & ~data[13:8];
    end
    if (word == 12'h008)
      model_irq_enable = data & 32'h0000_3F3F;
    if (word[11:8] != 4'h1 && word[11:8] != 4'h2)
      return;
    s      = (word[11:8] == 4'h1) ? 0 : 1;
    offset = word[7:0];
    case (offset)
      8'h00:   model_rd_map[s][31:0]  = data;
      8'h04:   model_rd_map[s][39:32] = data[7:0];
      8'h08:   model_wr_map[s][31:0]  = data;
      8'h0C:   model_wr_map[s][39:32] = data[7:0];
      8'h10:   model_threshold[s]     = data[15:0];
      8'h18:   model_uncorr[s]        = data[15:0];
      8'h1C:   model_addr_err[s]      = data[15:0];
      8'h20:   model_log_valid[s]     = 0;
      default: begin
        if (offset >= 8'h40 && offset <= 8'h64)
          model_dev_count[s][(offset - 8'h40) / 4] = data[15:0];
      end
    endcase
  endfunction

  function automatic void expected_register(input logic [11:0] address, output logic [31:0] value,
                                            output logic [31:0] mask);
    logic [11:0] word;
    logic [7:0]  offset;
    int          s;
    word  = {address[11:2], 2'b00};
    value = '0;
    mask  = 32'hFFFF_FFFF;
    case (word)
      12'h000: value = 32'h000E_CC01;
      12'h004: begin
        value = {18'b0, model_events[1], 2'b0, model_events[0]};
        mask  = 32'h0000_3F3F;
      end
      12'h008: begin
        value = model_irq_enable;
        mask  = 32'h0000_3F3F;
      end
      default: begin
      end
    endcase
    if (word[11:8] != 4'h1 && word[11:8] != 4'h2)
      return;
    s      = (word[11:8] == 4'h1) ? 0 : 1;
    offset = word[7:0];
    case (offset)
      8'h00: value = model_rd_map[s][31:0];
      8'h04: begin
        value = {24'b0, model_rd_map[s][39:32]};
        mask  = 32'h0000_00FF;
      end
      8'h08: value = model_wr_map[s][31:0];
      8'h0C: begin
        value = {24'b0, model_wr_map[s][39:32]};
        mask  = 32'h0000_00FF;
      end
      8'h10: value = {16'b0, model_threshold[s]};
      8'h14: begin
        for (int d = 0; d < 10; d++)
          value[d] = (model_threshold[s] != 0) && (model_dev_count[s][d] >= model_threshold[s]);
      end
      8'h18: value = {16'b0, model_uncorr[s]};
      8'h1C: value = {16'b0, model_addr_err[s]};
      8'h20: begin
        value = {7'b0, model_log_merge[s], model_log_tag[s], model_log_mask[s], 1'b0, model_log_device[s],
                 model_log_class[s], model_log_valid[s]};
        if (!model_log_valid[s])
          mask = 32'h0000_0001;
        else begin
          mask = 32'h01FF_FFFF;
          if (model_log_class[s] != CLASS_CORRECTED)
            mask[6:3] = 4'h0;
        end
      end
      8'h24: begin
        value = model_log_address[s];
        mask  = model_log_valid[s] ? 32'hFFFF_FFFF : 32'h0;
      end
      8'h28: begin
        value = '0;
        mask  = 32'h0000_00FF;
      end
      8'h2C: value = {26'b0, model_collision_slot[s]};
      default: begin
        if (offset >= 8'h40 && offset <= 8'h64 && offset[1:0] == 2'b00)
          value = {16'b0, model_dev_count[s][(offset - 8'h40) / 4]};
      end
    endcase
  endfunction

  // ==========================================================================
  // Line bookkeeping
  // ==========================================================================
  function automatic command_t new_command(input int s, input logic [1:0] op, input logic [31:0] address);
    command_t command;
    command.id              = next_id;
    command.op              = op;
    command.address         = address;
    command.tag             = next_tag[s];
    command.slot            = 6'(random_below(64));
    command.source          = address;
    command.lone            = 0;
    command.unexpected      = 0;
    command.force_issue     = 0;
    command.expect_poison   = 0;
    command.override        = 0;
    command.vector          = 0;
    command.not_before      = 0;
    command.after_fabric    = -1;
    command.relative_to     = -1;
    command.offset          = 0;
    next_id++;
    next_tag[s] = next_tag[s] + 8'd1;
    return command;
  endfunction

  function automatic line_t new_line(input command_t command, input int accept);
    line_t line;
    line.command       = command;
    line.accept_cycle  = accept;
    line.arrival_cycle = -1;
    line.write_cycle   = -1;
    line.burst         = '0;
    line.result        = '0;
    line.poison        = 0;
    line.stale         = 0;
    line.collided      = 0;
    line.write_poison  = 0;
    line.write_skip    = 0;
    line.write_data    = '0;
    line.write_enable  = '0;
    line.written       = '0;
    return line;
  endfunction

  function automatic void model_line_status(input int s, input line_t line);
    logic [1:0] line_class;
    logic [3:0] device;
    line_class = line.result.line_class;
    device     = line.result.device;
    if (line.command.lone)
      model_event(s, EVENT_DFI_PROTOCOL);
    case (line_class)
      CLASS_CORRECTED: begin
        model_dev_count[s][device] = saturating_increment(model_dev_count[s][device]);
        if (model_threshold[s] != 0 && model_dev_count[s][device] == model_threshold[s])
          model_event(s, EVENT_THRESHOLD);
      end
      CLASS_UNCORRECTABLE: begin
        model_uncorr[s] = saturating_increment(model_uncorr[s]);
        model_event(s, EVENT_UNCORRECTABLE);
      end
      CLASS_ADDRESS: begin
        model_addr_err[s] = saturating_increment(model_addr_err[s]);
        model_event(s, EVENT_ADDRESS);
      end
      default: begin
      end
    endcase
    if (line_class != CLASS_CLEAN && !model_log_valid[s]) begin
      model_log_valid[s]   = 1;
      model_log_class[s]   = line_class;
      model_log_device[s]  = device;
      model_log_mask[s]    = line.result.mask;
      model_log_tag[s]     = line.command.tag;
      model_log_merge[s]   = (line.command.op == OP_MERGE);
      model_log_address[s] = line.command.address;
    end
  endfunction

  // DFI write reservation: the first line to reserve a cycle keeps it.
  function automatic void reserve_write(input int s, input int id, input int x);
    if (reserved.exists(cycle_key(s, x)) || reserved.exists(cycle_key(s, x + 1))) begin
      lines[id].collided       = 1;
      count_collisions++;
      model_event(s, EVENT_COLLISION);
      model_collision_slot[s]  = lines[id].command.slot;
      command_done[id]         = cycle;
      return;
    end
    reserved[cycle_key(s, x)]     = 1;
    reserved[cycle_key(s, x + 1)] = 1;
    lines[id].write_cycle         = x;
    write_at[cycle_key(s, x)]     = id;
    free_at[cycle_key(s, x - 2)]  = id;
  endfunction

  function automatic void line_arrives(input int s, input int id);
    decode_t result;
    if (lines[id].stale)
      return;
    if (lines[id].command.unexpected) begin
      model_event(s, EVENT_DFI_PROTOCOL);
      return;
    end
    if (expect_queue[s].size() == 0 || expect_queue[s][0] != id) begin
      fail("testbench: DFI read order differs from the expected queue");
      return;
    end
    void'(expect_queue[s].pop_front());
    result = ecc_reference::decode_line(lines[id].burst, lines[id].command.address, model_rd_map[s]);
    if (lines[id].command.lone) begin
      result.line_class = CLASS_UNCORRECTABLE;
      result.device     = '0;
      result.mask[7:4]  = 4'hF;
    end
    if (lines[id].command.expect_poison && result.line_class < CLASS_UNCORRECTABLE)
      fail($sformatf("reference decoder returns class %0d for a failed device with a misdirected read (tag %0d)",
                     result.line_class, lines[id].command.tag));
    lines[id].result = result;
    lines[id].poison = (result.line_class >= CLASS_UNCORRECTABLE);
    count_classes[result.line_class]++;
    model_line_status(s, lines[id]);
    if (lines[id].command.op == OP_READ)
      return_queue[s].push_back(id);
    else
      reserve_write(s, id, cycle + merge_latency);
  endfunction

  // Expected written line, formed when its half 0 is due on the DFI.
  function automatic void prepare_write(input int s, input int id);
    logic [255:0] data_lo;
    logic [255:0] data_hi;
    logic [255:0] unused_data;
    logic [31:0]  enable_lo;
    logic [31:0]  enable_hi;
    logic [31:0]  unused_enable;
    bit           known [3];
    bit           ambiguous [3];
    int           x;
    logic [511:0] data;
    logic [63:0]  enable;
    logic [5:0]   slot;
    x    = lines[id].write_cycle;
    slot = lines[id].command.slot;
    buffer_lookup(s, slot, 0, x - 4, data_lo, enable_lo, known[0], ambiguous[0]);
    buffer_lookup(s, slot, 1, x - 4, unused_data, enable_hi, known[1], ambiguous[1]);
    buffer_lookup(s, slot, 1, x - 3, data_hi, unused_enable, known[2], ambiguous[2]);
    if (!known[0] || !known[1] || !known[2])
      fail($sformatf("testbench: %s slot %0d read before the fabric wrote it", subchannel_name(s), slot));
    if (ambiguous[0] || ambiguous[1] || ambiguous[2]) begin
      note($sformatf("%s slot %0d written within two cycles of its read; data not compared", subchannel_name(s), slot));
      lines[id].write_skip = 1;
    end
    enable = {enable_hi, enable_lo};
    for (int j = 0; j < 64; j++) begin
      if (enable[j])
        data[8 * j +: 8] = (j < 32) ? data_lo[8 * j +: 8] : data_hi[8 * (j - 32) +: 8];
      else if (lines[id].command.op == OP_MERGE)
        data[8 * j +: 8] = lines[id].result.data[8 * j +: 8];
      else
        data[8 * j +: 8] = 8'h00;
    end
    lines[id].write_data   = data;
    lines[id].write_enable = enable;
    lines[id].write_poison = (lines[id].command.op == OP_MERGE) && lines[id].poison;
  endfunction

  function automatic void check_write_half(input int s, input int id, input int half);
    logic [639:0] assembled;
    logic [639:0] expected;
    logic [639:0] symbols;
    logic [511:0] written_data;
    logic [639:0] compare;
    logic [39:0]  recovery;
    logic [31:0]  address;
    string        what;
    address   = lines[id].command.address;
    assembled = lines[id].written;
    assembled[320 * half +: 320] = dfi_wrdata[s];
    lines[id].written = assembled;
    what = $sformatf("%s %s tag %0d slot %0d address 0x%08h half %0d", subchannel_name(s),
                     (lines[id].command.op == OP_MERGE) ? "MERGE" : "WRITE", lines[id].command.tag,
                     lines[id].command.slot, address, half);
    if ($isunknown(dfi_wrdata[s])) begin
      fail($sformatf("dfi_%s_wrdata unknown for %s", (s == 0) ? "a" : "b", what));
      return;
    end
    compare = '1;
    count_write_halves++;
    if (lines[id].write_poison) begin
      // Unenabled bytes of a poisoned MERGE are free; the check symbols must be the
      // poison pattern over whatever bytes were written. A byte that no lane carries
      // cannot be recovered, and its codeword is then left out.
      recovery     = ecc_reference::inverse_map(model_wr_map[s]);
      symbols      = ecc_reference::lanes_to_symbols(assembled, recovery);
      written_data = lines[id].write_data;
      for (int j = 32 * half; j < 32 * half + 32; j++) begin
        if (recovery[4 * (j % 8) +: 4] > 4'd9) begin
          if (!lines[id].write_enable[j])
            compare[80 * (j / 8) +: 80] = '0;
        end else if (lines[id].write_enable[j]) begin
          if (symbols[80 * (j / 8) + 8 * (j % 8) +: 8] !== lines[id].write_data[8 * j +: 8])
            fail($sformatf("dfi write %s: enabled byte %0d expected %02h seen %02h", what, j,
                           lines[id].write_data[8 * j +: 8], symbols[80 * (j / 8) + 8 * (j % 8) +: 8]));
        end else
          written_data[8 * j +: 8] = symbols[80 * (j / 8) + 8 * (j % 8) +: 8];
      end
      expected = ecc_reference::encode_line(written_data, address, 1, model_wr_map[s]);
    end else
      expected = ecc_reference::encode_line(lines[id].write_data, address, 0, model_wr_map[s]);
    for (int k = 0; k < 8; k++)
      if (compare[80 * k +: 80] == '0) begin
        expected[80 * k +: 80]  = assembled[80 * k +: 80];
        note($sformatf("%s: codeword %0d not compared", what, k));
      end
    if (!lines[id].write_skip && expected[320 * half +: 320] !== assembled[320 * half +: 320])
      fail($sformatf("dfi write %s (%s): %s", what, lines[id].write_poison ? "poison pattern" : "encoded line",
                     burst_difference(expected, assembled, half)));
    if (lines[id].command.vector && vector_expected[id][320 * half +: 320] !== assembled[320 * half +: 320])
      fail($sformatf("dfi write %s against the vector file: %s", what,
                     burst_difference(vector_expected[id], assembled, half)));
    if (half == 1) begin
      dram[dram_key(s, address)] = assembled;
      if (dram_unknown.exists(dram_key(s, address)))
        dram_unknown.delete(dram_key(s, address));
    end
  endfunction

  // ==========================================================================
  // Core reset of the models
  // ==========================================================================
  function automatic void flush_core_models();
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < expect_queue[s].size(); i++)
        lines[expect_queue[s][i]].stale = 1;
      expect_queue[s].delete();
      return_queue[s].delete();
      command_queue[s].delete();
      fabric_queue[s].delete();
      return_half[s]      = 0;
      last_read_accept[s] = -100;
      last_arrival[s]     = -100;
      last_transfer[s]    = -100;
      stall_used[s]       = 0;
      tolerant[s]         = 0;
      fifo_previous[s]    = 0;
      last_write_op[s]    = -1;
    end
    foreach (write_at[key])
      dram_unknown[dram_key(int'(key >>> 32), lines[write_at[key]].command.address)] = 1;
    write_at.delete();
    free_at.delete();
    reserved.delete();
    booked.delete();
    for (int id = 1; id < next_id; id++)
      if (!command_done.exists(id))
        command_done[id] = cycle;
    for (int i = 0; i < 256; i++)
      buffer_history[i].delete();
    model_core_reset();
  endfunction

  // ==========================================================================
  // Per-cycle checks
  // ==========================================================================
  function automatic int fifo_count(input int s, input int c);
    int count;
    int id;
    count = 0;
    for (int i = 0; i < return_queue[s].size(); i++) begin
      id = return_queue[s][i];
      for (int half = 0; half < 2; half++) begin
        if (i == 0 && half < return_half[s])
          continue;
        if (lines[id].arrival_cycle + read_latency + half <= c)
          count++;
      end
    end
    return count;
  endfunction

  // A line is admitted whole when the FIFO holds at most 6 halves in the cycle
  // its half 0 enters, else dropped whole.
  function automatic void admit_lines(input int s, input int c);
    int id;
    int count;
    for (int i = 0; i < return_queue[s].size(); i++) begin
      id = return_queue[s][i];
      if (lines[id].arrival_cycle + read_latency - 1 == c) begin
        count = fifo_count(s, c);
        if (count > 6) begin
          return_queue[s].delete(i);
          dropped[s]++;
          model_overrun_tags[s].delete();
          model_overrun_tags[s].push_back(int'(lines[id].command.tag));
          model_event(s, EVENT_OVERRUN);
        end
        return;
      end
    end
  endfunction

  function automatic void check_command_ready(input int s, input int c);
    int count;
    if (blackout[s]) begin
      if (sch_cmd_ready[s] === 1'b1) begin
        blackout[s] = 0;
        if (c - core_release != cmd_ready_due)
          fail($sformatf("sch_%s_cmd_ready rose in cycle %0d after the core reset release, expected %0d",
                         (s == 0) ? "a" : "b", c - core_release, cmd_ready_due));
      end else if (c - core_release > cmd_ready_due) begin
        blackout[s] = 0;
        fail($sformatf("sch_%s_cmd_ready still low in cycle %0d after the core reset release", (s == 0) ? "a" : "b",
                       c - core_release));
      end
      return;
    end
    if (tolerant[s])
      return;
    count = fifo_count(s, c);
    if (count >= 2 && sch_cmd_ready[s] !== 1'b0)
      fail($sformatf("sch_%s_cmd_ready high with %0d halves in the return FIFO", (s == 0) ? "a" : "b", count));
    if (count <= 1 && fifo_previous[s] <= 1 && expect_queue[s].size() < 32 && sch_cmd_ready[s] !== 1'b1)
      fail($sformatf("sch_%s_cmd_ready low with %0d halves in the return FIFO and %0d reads outstanding",
                     (s == 0) ? "a" : "b", count, expect_queue[s].size()));
    fifo_previous[s] = count;
  endfunction

  function automatic void check_return(input int s, input int c);
    bit    valid;
    bit    expected_valid;
    int    id;
    int    half;
    int    present;
    int    latency;
    string what;
    valid = (fab_rd_valid[s] === 1'b1);
    if (!tolerant[s]) begin
      expected_valid = 0;
      present        = 0;
      if (return_queue[s].size() > 0) begin
        id      = return_queue[s][0];
        present = lines[id].arrival_cycle + read_latency + return_half[s];
        if (last_transfer[s] + 1 > present)
          present = last_transfer[s] + 1;
        expected_valid = (c >= present);
      end
      if (valid != expected_valid) begin
        if (expected_valid)
          fail($sformatf("fab_%s_rd_valid low; half %0d of tag %0d due since cycle %0d", (s == 0) ? "a" : "b",
                         return_half[s], lines[id].command.tag, present));
        else
          fail($sformatf("fab_%s_rd_valid high with no half due (tag %h)", (s == 0) ? "a" : "b", fab_rd_tag[s]));
      end
    end
    if (!valid || fab_rd_ready[s] !== 1'b1)
      return;
    if ($isunknown({fab_rd_poison[s], fab_rd_tag[s], fab_rd_last[s]}) ||
        (fab_rd_poison[s] === 1'b0 && $isunknown(fab_rd_data[s]))) begin
      fail($sformatf("fab_%s_rd outputs unknown in a transfer", (s == 0) ? "a" : "b"));
      return;
    end
    if (tolerant[s] && return_half[s] == 0)
      while (return_queue[s].size() > 0 && lines[return_queue[s][0]].command.tag != fab_rd_tag[s] &&
             lines[return_queue[s][0]].arrival_cycle + read_latency <= c) begin
        id = return_queue[s].pop_front();
        dropped[s]++;
        model_overrun_tags[s].push_back(int'(lines[id].command.tag));
        model_event(s, EVENT_OVERRUN);
      end
    if (return_queue[s].size() == 0) begin
      fail($sformatf("fab_%s_rd transfer with no line expected (tag %0d)", (s == 0) ? "a" : "b", fab_rd_tag[s]));
      return;
    end
    id   = return_queue[s][0];
    half = return_half[s];
    what = $sformatf("fab_%s_rd half %0d of tag %0d address 0x%08h", (s == 0) ? "a" : "b", half,
                     lines[id].command.tag, lines[id].command.address);
    if (fab_rd_tag[s] !== lines[id].command.tag)
      fail($sformatf("%s: tag seen %0d", what, fab_rd_tag[s]));
    if (fab_rd_last[s] !== 1'(half))
      fail($sformatf("%s: rd_last %b", what, fab_rd_last[s]));
    if (fab_rd_poison[s] !== lines[id].poison)
      fail($sformatf("%s: poison %b expected %b (class %0d)", what, fab_rd_poison[s], lines[id].poison,
                     lines[id].result.line_class));
    else if (!lines[id].poison && fab_rd_data[s] !== lines[id].result.data[256 * half +: 256])
      fail($sformatf("%s: data\n  expected %h\n  seen     %h", what, lines[id].result.data[256 * half +: 256],
                     fab_rd_data[s]));
    count_halves++;
    if (lines[id].poison)
      count_poisoned++;
    if (half == 0) begin
      latency = c - lines[id].arrival_cycle;
      if (latency < read_latency)
        fail($sformatf("%s: returned %0d cycles after its first DFI beat", what, latency));
      if (last_stall[s] < lines[id].arrival_cycle && latency > read_latency_max)
        read_latency_max = latency;
      if (measure_reads)
        read_marks[s].push_back(c);
      return_half[s] = 1;
    end else begin
      void'(return_queue[s].pop_front());
      return_half[s] = 0;
    end
    last_transfer[s] = c;
  endfunction

  function automatic void check_dfi_write(input int s, input int c);
    bit en;
    int id;
    en = (dfi_wrdata_en[s] === 1'b1);
    if (write_at.exists(cycle_key(s, c))) begin
      id = write_at[cycle_key(s, c)];
      prepare_write(s, id);
      if (!en)
        fail($sformatf("dfi_%s_wrdata_en low in the half 0 cycle of %s tag %0d slot %0d", (s == 0) ? "a" : "b",
                       (lines[id].command.op == OP_MERGE) ? "MERGE" : "WRITE", lines[id].command.tag,
                       lines[id].command.slot));
      else
        check_write_half(s, id, 0);
      if (lines[id].command.op == OP_MERGE) begin
        merges_seen++;
        if (c - lines[id].arrival_cycle != 10)
          fail("MERGE latency differs from 10");
        if (c - lines[id].arrival_cycle > merge_latency_max)
          merge_latency_max = c - lines[id].arrival_cycle;
      end
      if (last_write_cycle[s] == c - 2 && last_write_op[s] >= 0 && last_write_op[s] != int'(lines[id].command.op))
        mixed_neighbours++;
      last_write_cycle[s] = c;
      last_write_op[s]    = int'(lines[id].command.op);
      if (measure_writes)
        write_marks[s].push_back(c);
    end else if (write_at.exists(cycle_key(s, c - 1))) begin
      id = write_at[cycle_key(s, c - 1)];
      if (!en)
        fail($sformatf("dfi_%s_wrdata_en low in the half 1 cycle of tag %0d slot %0d", (s == 0) ? "a" : "b",
                       lines[id].command.tag, lines[id].command.slot));
      else
        check_write_half(s, id, 1);
      write_at.delete(cycle_key(s, c - 1));
    end else if (en)
      fail($sformatf("dfi_%s_wrdata_en high with no line due", (s == 0) ? "a" : "b"));
    if (reserved.exists(cycle_key(s, c - 2)))
      reserved.delete(cycle_key(s, c - 2));
    if (booked.exists(cycle_key(s, c - 2)))
      booked.delete(cycle_key(s, c - 2));
  endfunction

  function automatic void check_free(input int s, input int c);
    int id;
    if (free_at.exists(cycle_key(s, c))) begin
      id = free_at[cycle_key(s, c)];
      if (sch_free_valid[s] !== 1'b1)
        fail($sformatf("sch_%s_free_valid low; slot %0d of tag %0d due", (s == 0) ? "a" : "b",
                       lines[id].command.slot, lines[id].command.tag));
      else if (sch_free_slot[s] !== lines[id].command.slot)
        fail($sformatf("sch_%s_free_slot %0d expected %0d", (s == 0) ? "a" : "b", sch_free_slot[s],
                       lines[id].command.slot));
      command_done[id] = c;
      count_frees++;
      free_at.delete(cycle_key(s, c));
    end else if (sch_free_valid[s] === 1'b1)
      fail($sformatf("sch_%s_free_valid high (slot %0d) with no release due", (s == 0) ? "a" : "b",
                     sch_free_slot[s]));
  endfunction

  // ==========================================================================
  // Per-cycle drives
  // ==========================================================================
  function automatic void decide_ready(input int s, input int c);
    bit valid;
    bit ready;
    valid = (fab_rd_valid[s] === 1'b1);
    ready = 1;
    case (ready_mode[s])
      1: begin
        if (valid && stall_used[s] < 5) begin
          if (random_below(1000) < stall_chance[s])
            ready = 0;
          if (stall_period[s] > 0 && c % stall_period[s] == 0)
            ready = 0;
        end
        if (!valid && random_below(4) == 0)
          ready = 0;
      end
      2: ready = !(c >= stall_from[s] && c < stall_to[s]);
      3: begin
        // Stalls of 6, 11, 16 and 21 cycles, one every stall_period cycles.
        if (c >= stall_from[s] && c < stall_to[s])
          ready = ((c - stall_from[s]) % stall_period[s]) >= 6 + 5 * (((c - stall_from[s]) / stall_period[s]) % 4);
      end
      default: ready = 1;
    endcase
    if (!valid)
      stall_used[s] = 0;
    else if (!ready) begin
      stall_used[s]++;
      last_stall[s] = c;
    end
    fab_rd_ready[s] = ready;
  endfunction

  function automatic void drive_dfi_read(input int s, input int c);
    int           id;
    logic [639:0] burst;
    dfi_rddata_valid[s] = 1'b0;
    dfi_rddata[s]       = random320();
    while (phy_queue[s].size() > 0 && lines[phy_queue[s][0]].arrival_cycle + 1 < c) begin
      fail("testbench: a DFI read line missed its cycle");
      void'(phy_queue[s].pop_front());
    end
    if (phy_queue[s].size() == 0)
      return;
    id = phy_queue[s][0];
    if (c == lines[id].arrival_cycle) begin
      if (lines[id].command.override)
        burst = stimulus_burst[id];
      else
        burst = dram_read(s, lines[id].command.source);
      if (stimulus_flip.exists(id))
        burst = burst ^ stimulus_flip[id];
      lines[id].burst     = burst;
      dfi_rddata[s]       = burst[319:0];
      dfi_rddata_valid[s] = 1'b1;
      line_arrives(s, id);
    end else if (c == lines[id].arrival_cycle + 1) begin
      if (!lines[id].command.lone) begin
        dfi_rddata[s]       = lines[id].burst[639:320];
        dfi_rddata_valid[s] = 1'b1;
      end
      void'(phy_queue[s].pop_front());
    end
  endfunction

  function automatic bit fabric_eligible(input fabric_t item, input int c);
    if (item.after_command >= 0 && !command_done.exists(item.after_command))
      return 0;
    if (item.relative_to >= 0) begin
      if (!lines.exists(item.relative_to))
        return 0;
      if (c < lines[item.relative_to].accept_cycle + item.offset)
        return 0;
    end
    return 1;
  endfunction

  function automatic void drive_fabric_write(input int s, input int c, input bit hold);
    fabric_t item;
    fab_wr_valid[s] = 1'b0;
    fab_wr_data[s]  = random256();
    fab_wr_be[s]    = random32();
    fab_wr_slot[s]  = 6'(random32());
    fab_wr_half[s]  = 1'(random32());
    if (hold || fabric_queue[s].size() == 0)
      return;
    item = fabric_queue[s][0];
    if (!fabric_eligible(item, c))
      return;
    fab_wr_valid[s] = 1'b1;
    fab_wr_data[s]  = item.data;
    fab_wr_be[s]    = item.enable;
    fab_wr_slot[s]  = item.slot;
    fab_wr_half[s]  = item.half;
    if (fab_wr_ready[s] === 1'b1) begin
      buffer_store(s, item, c);
      fabric_done[item.id] = c;
      void'(fabric_queue[s].pop_front());
      half_accept_before[s][item.half] = half_accept[s][item.half];
      half_accept[s][item.half]        = c;
      last_accept[s]                   = c;
      last_accept_half[s]              = item.half;
    end else if (core_judge && !core_reset_low && c > core_release + 8) begin
      // With two writes of one half in a row, the later can wait in the input register
      // while the earlier waits in the holding register, and only then may ready fall.
      if (!paired_halves)
        wr_ready_drops++;
      else if (last_accept[s] != c - 1 || half_accept_before[s][last_accept_half[s]] < c - 4)
        fail($sformatf("fab_%s_wr_ready low with no two writes of one half waiting", (s == 0) ? "a" : "b"));
    end
  endfunction

  // The PHY returns lines in order, one every read_spacing cycles at most.
  function automatic int planned_arrival(input int s, input int c);
    int arrival;
    arrival = c + phy_latency;
    if (arrival < last_arrival[s] + read_spacing)
      arrival = last_arrival[s] + read_spacing;
    return arrival;
  endfunction

  function automatic bit command_eligible(input int s, input command_t command, input int c);
    int x;
    if (c < command.not_before)
      return 0;
    if (command.after_fabric >= 0 && !fabric_done.exists(command.after_fabric))
      return 0;
    if (command.after_fabric >= 0 && fabric_done[command.after_fabric] >= c)
      return 0;
    if (command.relative_to >= 0) begin
      if (!lines.exists(command.relative_to))
        return 0;
      if (c < lines[command.relative_to].accept_cycle + command.offset)
        return 0;
    end
    case (command.op)
      OP_READ: begin
        if (c < last_read_accept[s] + issue_spacing[s])
          return 0;
      end
      OP_MERGE: begin
        if (c < last_read_accept[s] + issue_spacing[s])
          return 0;
        x = planned_arrival(s, c) + merge_latency;
        if (!command.force_issue && (booked.exists(cycle_key(s, x)) || booked.exists(cycle_key(s, x + 1))))
          return 0;
      end
      OP_WRITE: begin
        x = c + write_latency;
        if (!command.force_issue && (booked.exists(cycle_key(s, x)) || booked.exists(cycle_key(s, x + 1))))
          return 0;
      end
      default: begin
      end
    endcase
    return 1;
  endfunction

  function automatic void accept_command(input int s, input command_t command, input int c);
    line_t line;
    int    x;
    line = new_line(command, c);
    case (command.op)
      OP_READ, OP_MERGE: begin
        line.arrival_cycle = planned_arrival(s, c);
        last_arrival[s]    = line.arrival_cycle;
        if (line.arrival_cycle - c > 64)
          fail("testbench: a read would return more than 64 cycles after its descriptor");
        lines[command.id]  = line;
        phy_queue[s].push_back(command.id);
        expect_queue[s].push_back(command.id);
        if (expect_queue[s].size() > 32)
          fail($sformatf("sch_%s_cmd_ready high with 32 reads outstanding", (s == 0) ? "a" : "b"));
        if (expect_queue[s].size() > queue_peak[s])
          queue_peak[s] = expect_queue[s].size();
        last_read_accept[s] = c;
        if (command.op == OP_MERGE && !command.force_issue) begin
          x = line.arrival_cycle + merge_latency;
          booked[cycle_key(s, x)]     = 1;
          booked[cycle_key(s, x + 1)] = 1;
        end
      end
      OP_WRITE: begin
        lines[command.id] = line;
        x = c + write_latency;
        if (!command.force_issue) begin
          booked[cycle_key(s, x)]     = 1;
          booked[cycle_key(s, x + 1)] = 1;
        end
        reserve_write(s, command.id, x);
      end
      default: begin
        lines[command.id]          = line;
        command_done[command.id]   = c;
      end
    endcase
  endfunction

  function automatic void drive_command(input int s, input int c, input bit hold);
    command_t command;
    sch_cmd_valid[s] = 1'b0;
    sch_cmd_op[s]    = 2'(random32());
    {sch_cmd_rank[s], sch_cmd_bg[s], sch_cmd_bank[s], sch_cmd_row[s], sch_cmd_col[s]} = random32();
    sch_cmd_tag[s]   = 8'(random32());
    sch_cmd_slot[s]  = 6'(random32());
    if (hold || command_queue[s].size() == 0)
      return;
    command = command_queue[s][0];
    if (!command_eligible(s, command, c))
      return;
    sch_cmd_valid[s] = 1'b1;
    sch_cmd_op[s]    = command.op;
    {sch_cmd_rank[s], sch_cmd_bg[s], sch_cmd_bank[s], sch_cmd_row[s], sch_cmd_col[s]} = command.address;
    sch_cmd_tag[s]   = command.tag;
    sch_cmd_slot[s]  = command.slot;
    if (sch_cmd_ready[s] === 1'b1) begin
      accept_command(s, command, c);
      void'(command_queue[s].pop_front());
    end
  endfunction

  // ==========================================================================
  // Per-cycle engine
  // ==========================================================================
  function automatic void subchannel_cycle(input int s, input int c);
    bit quiet;
    bit grace;
    quiet = core_reset_low && (c - core_reset_start >= reset_acts);
    grace = core_reset_low && (c - core_reset_start < reset_acts);
    decide_ready(s, c);
    if (fab_rd_valid[s] !== 1'b1)
      idle_since[s] = (idle_since[s] < 0) ? c : idle_since[s];
    else
      idle_since[s] = -1;
    if (core_judge) begin
      if ($isunknown({sch_cmd_ready[s], fab_rd_valid[s], fab_wr_ready[s], dfi_wrdata_en[s], sch_free_valid[s]}))
        fail($sformatf({"unknown on a control output of subchannel %s: ",
                        "cmd_ready %b rd_valid %b wr_ready %b wrdata_en %b free_valid %b"},
                       subchannel_name(s), sch_cmd_ready[s], fab_rd_valid[s], fab_wr_ready[s], dfi_wrdata_en[s],
                       sch_free_valid[s]));
      if (sch_free_valid[s] === 1'b1 && $isunknown(sch_free_slot[s]))
        fail($sformatf("sch_%s_free_slot unknown while free_valid is high", (s == 0) ? "a" : "b"));
      if (quiet) begin
        if (sch_cmd_ready[s] !== 1'b0 || fab_rd_valid[s] !== 1'b0 || fab_wr_ready[s] !== 1'b0 ||
            dfi_wrdata_en[s] !== 1'b0 || sch_free_valid[s] !== 1'b0)
          fail($sformatf({"subchannel %s outputs active in core reset: ",
                          "cmd_ready %b rd_valid %b wr_ready %b wrdata_en %b free_valid %b"},
                         subchannel_name(s), sch_cmd_ready[s], fab_rd_valid[s], fab_wr_ready[s], dfi_wrdata_en[s],
                         sch_free_valid[s]));
        // The returned-data outputs are core state too, and read 0 in the reset.
        if (fab_rd_data[s] !== '0 || fab_rd_tag[s] !== '0 || fab_rd_poison[s] !== 1'b0 || fab_rd_last[s] !== 1'b0)
          fail($sformatf("fab_%s_rd_data, rd_tag, rd_poison or rd_last not 0 in core reset: tag %h poison %b last %b",
                         (s == 0) ? "a" : "b", fab_rd_tag[s], fab_rd_poison[s], fab_rd_last[s]));
      end else if (!grace) begin
        if (c - core_release <= wr_ready_due && fab_wr_ready[s] !== 1'(c - core_release == wr_ready_due))
          fail($sformatf("fab_%s_wr_ready %b in cycle %0d after the core reset release, rising in cycle %0d expected",
                         (s == 0) ? "a" : "b", fab_wr_ready[s], c - core_release, wr_ready_due));
        check_dfi_write(s, c);
        check_free(s, c);
        if (!tolerant[s])
          admit_lines(s, c);
        check_command_ready(s, c);
        check_return(s, c);
      end
    end
    drive_dfi_read(s, c);
    drive_fabric_write(s, c, core_reset_low);
    drive_command(s, c, core_reset_low);
  endfunction

  // Inputs change and outputs are sampled at the falling edge of clk_core, half a
  // cycle away from the design's edges, so that no simulator sees a race.
  always @(negedge clk_core) begin
    if (!finishing) begin
      cycle = cycle + 1;
      if (rst_core_n !== 1'b1) begin
        if (!core_reset_low) begin
          core_reset_low   = 1;
          core_reset_start = cycle;
          reset_acts       = (scan_mode === 1'b1) ? 1 : 6;
        end
        if (cycle - core_reset_start >= reset_acts)
          core_judge = 1;
      end else if (core_reset_low) begin
        // scan_mode bypasses the four stages of the reset synchronizer.
        core_reset_low = 0;
        core_release   = cycle;
        cmd_ready_due  = (scan_mode === 1'b1) ? 63 : 67;
        wr_ready_due   = (scan_mode === 1'b1) ? 1 : 5;
        blackout[0]    = 1;
        blackout[1]    = 1;
      end
      for (int s = 0; s < 2; s++)
        subchannel_cycle(s, cycle);
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: %0d cycles", cycle_limit));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    int period_ps;
    int high_ps;
    clk_core = 1'b0;
    #0.01;
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk_core = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #3.217;
    forever begin
      clk_reg = 1'b1;
      #(reg_period_ns / 2.0);
      clk_reg = 1'b0;
      #(reg_period_ns / 2.0);
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================
  // Monitor a quarter period after the rising edge of clk_reg.
  always @(posedge clk_reg) begin
    #(reg_period_ns / 4.0);
    if (rst_reg_n !== 1'b1)
      reg_low_cycles++;
    else
      reg_low_cycles = 0;
    if (reg_low_cycles >= 5)
      reg_judge = 1;
    if (reg_judge && !finishing) begin
      if ($isunknown({reg_ack, reg_irq}))
        fail($sformatf("unknown on reg_ack %b or reg_irq %b", reg_ack, reg_irq));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail("reg_rdata unknown while reg_ack is high");
      if (reg_low_cycles >= 5 && (reg_ack !== 1'b0 || reg_rdata !== 32'h0 || reg_irq !== 1'b0))
        fail($sformatf("register port active in rst_reg_n: ack %b rdata %h irq %b", reg_ack, reg_rdata, reg_irq));
      if (rst_reg_n === 1'b1) begin
        if (reg_ack_previous && reg_ack === 1'b0 && reg_req === 1'b1)
          fail("reg_ack fell while reg_req was high");
        if (!reg_ack_previous && reg_ack === 1'b1 && reg_req !== 1'b1)
          fail("reg_ack rose with no request");
      end
    end
    reg_ack_previous = (reg_ack === 1'b1);
  end

  // Core cycles of the last request and acknowledge
  always @(posedge reg_req)
    reg_request_cycle = cycle;

  always @(posedge reg_ack)
    reg_ack_cycle = cycle;

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    int waited;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    waited    = 0;
    while (reg_ack !== 1'b1 && waited < 500) begin
      @(negedge clk_reg);
      waited++;
    end
    if (waited >= 500)
      fail($sformatf("reg_ack did not rise for %s of 0x%03h", write ? "a write" : "a read", address));
    rdata     = reg_rdata;
    reg_req   = 1'b0;
    reg_addr  = 12'(random32());
    reg_wdata = random32();
    reg_write = 1'(random32());
    waited    = 0;
    while (reg_ack !== 1'b0 && waited < 500) begin
      @(negedge clk_reg);
      waited++;
    end
    if (waited >= 500)
      fail("reg_ack did not fall");
  endtask

  // Register accesses of the tests run one at a time in a single process.
  task automatic register_request(input int kind, input logic [11:0] address, input logic [31:0] data,
                                  output logic [31:0] result);
    int ticket;
    ticket = register_requested;
    register_kinds.push_back(kind);
    register_addresses.push_back(address);
    register_data.push_back(data);
    register_requested++;
    wait (register_completed > ticket);
    result = register_result;
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    register_request(0, address, random32(), value);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    register_request(1, address, value, unused);
  endtask

  task automatic check_register(input logic [11:0] address);
    logic [31:0] unused;
    register_request(2, address, random32(), unused);
  endtask

  function automatic void compare_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] expected;
    logic [31:0] mask;
    int          s;
    bit          found;
    if ((address & 12'h0FC) == 12'h028 && (address[11:8] == 4'h1 || address[11:8] == 4'h2)) begin
      s = (address[11:8] == 4'h1) ? 0 : 1;
      if (model_overrun_tags[s].size() > 0) begin
        found = 0;
        for (int i = 0; i < model_overrun_tags[s].size(); i++)
          if (value[7:0] == 8'(model_overrun_tags[s][i]))
            found = 1;
        if (!found)
          fail($sformatf("OVERRUN_TAG of %s reads %0d, not the tag of a dropped line", subchannel_name(s), value[7:0]));
        return;
      end
    end
    expected_register(address, expected, mask);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h reads %08h, expected %08h (compared bits %08h)", address, value, expected, mask));
  endfunction

  initial begin : register_service
    int          kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value;
    register_requested = 0;
    register_completed = 0;
    forever begin
      wait (register_requested > register_completed);
      kind    = register_kinds.pop_front();
      address = register_addresses.pop_front();
      data    = register_data.pop_front();
      register_access(kind == 1, address, data, value);
      if (kind == 1)
        model_register_write(address, data);
      if (kind == 2) begin
        compare_register(address, value);
        count_registers++;
      end
      register_result = value;
      register_completed++;
    end
  end

  task automatic check_subchannel_registers(input int s);
    logic [11:0] base;
    base = (s == 0) ? 12'h100 : 12'h200;
    for (int offset = 'h00; offset <= 'h2C; offset += 4)
      check_register(base + 12'(offset));
    for (int d = 0; d < 10; d++)
      check_register(base + 12'h040 + 12'(4 * d));
  endtask

  task automatic check_all_registers();
    check_register(12'h000);
    check_register(12'h004);
    check_register(12'h008);
    check_subchannel_registers(0);
    check_subchannel_registers(1);
  endtask

  task automatic check_counts(input int s);
    logic [11:0] base;
    base = (s == 0) ? 12'h100 : 12'h200;
    check_register(12'h004);
    for (int offset = 'h14; offset <= 'h24; offset += 4)
      check_register(base + 12'(offset));
    for (int d = 0; d < 10; d++)
      check_register(base + 12'h040 + 12'(4 * d));
  endtask

  // Counters by index: DEV_COUNT[0] to [9], then UNCORR_COUNT and ADDR_ERR_COUNT
  function automatic logic [11:0] counter_address(input int s, input int index);
    logic [11:0] base;
    base = (s == 0) ? 12'h100 : 12'h200;
    if (index < 10)
      return base + 12'h040 + 12'(4 * index);
    return base + ((index == 10) ? 12'h018 : 12'h01C);
  endfunction

  function automatic logic [15:0] model_counter(input int s, input int index);
    if (index < 10)
      return model_dev_count[s][index];
    return (index == 10) ? model_uncorr[s] : model_addr_err[s];
  endfunction

  task automatic write_counters(input int s, input logic [31:0] value);
    for (int index = 0; index < 12; index++)
      register_write(counter_address(s, index), value);
  endtask

  task automatic check_counters(input int s);
    for (int index = 0; index < 12; index++)
      check_register(counter_address(s, index));
  endtask

  task automatic check_irq();
    repeat (6) @(posedge clk_reg);
    #(reg_period_ns / 4.0);
    if (reg_irq !== model_irq())
      fail($sformatf("reg_irq %b, expected %b (status %02h %02h, enable %04h)", reg_irq, model_irq(),
                     model_events[1], model_events[0], model_irq_enable[15:0]));
  endtask

  // Log of both subchannels, then cleared for the next case.
  task automatic check_logs();
    check_register(12'h120);
    check_register(12'h124);
    check_register(12'h220);
    check_register(12'h224);
    clear_logs();
  endtask

  task automatic clear_logs();
    register_write(12'h120, 32'h0);
    register_write(12'h220, 32'h0);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  function automatic logic [5:0] allocate_slot(input int s);
    logic [5:0] slot;
    slot       = 6'(next_slot[s]);
    next_slot[s] = (next_slot[s] + 1) % 64;
    return slot;
  endfunction

  function automatic logic [63:0] random_enables();
    case (random_below(6))
      0:       return 64'h0;
      1:       return 64'hFFFF_FFFF_FFFF_FFFF;
      2:       return {random32(), random32()} & {random32(), random32()};
      default: return {random32(), random32()};
    endcase
  endfunction

  // Fabric halves for one line, in order, after the last descriptor on the slot.
  function automatic int queue_fabric_line(input int s, input logic [5:0] slot, input logic [511:0] data,
                                           input logic [63:0] enable);
    fabric_t item;
    for (int half = 0; half < 2; half++) begin
      item.id            = next_id;
      item.slot          = slot;
      item.half          = 1'(half);
      item.data          = data[256 * half +: 256];
      item.enable        = enable[32 * half +: 32];
      item.after_command = slot_last_command[s][slot];
      item.relative_to   = -1;
      item.offset        = 0;
      next_id++;
      fabric_queue[s].push_back(item);
    end
    return item.id;
  endfunction

  function automatic command_t buffered_command(input int s, input logic [1:0] op, input logic [5:0] slot,
                                                input logic [31:0] address, input logic [511:0] data,
                                                input logic [63:0] enable);
    command_t command;
    int       last_half;
    last_half = queue_fabric_line(s, slot, data, enable);
    command   = new_command(s, op, address);
    command.slot         = slot;
    command.after_fabric = last_half;
    slot_last_command[s][slot] = command.id;
    return command;
  endfunction

  function automatic void enqueue(input int s, input command_t command);
    command_queue[s].push_back(command);
  endfunction

  function automatic int queue_read(input int s, input logic [31:0] address, input logic [639:0] flip);
    command_t command;
    command      = new_command(s, OP_READ, address);
    if (flip != '0)
      stimulus_flip[command.id] = flip;
    enqueue(s, command);
    return command.id;
  endfunction

  function automatic int queue_write(input int s, input logic [31:0] address, input logic [511:0] data,
                                     input logic [63:0] enable);
    command_t command;
    command = buffered_command(s, OP_WRITE, allocate_slot(s), address, data, enable);
    enqueue(s, command);
    return command.id;
  endfunction

  function automatic int queue_merge(input int s, input logic [31:0] address, input logic [511:0] data,
                                     input logic [63:0] enable, input logic [639:0] flip);
    command_t command;
    command      = buffered_command(s, OP_MERGE, allocate_slot(s), address, data, enable);
    if (flip != '0)
      stimulus_flip[command.id] = flip;
    enqueue(s, command);
    return command.id;
  endfunction

  function automatic logic [639:0] lane_error(input int codeword, input int lane, input logic [7:0] value);
    return ecc_reference::lane_error(codeword, lane, value);
  endfunction

  function automatic logic [639:0] device_failure(input int lane);
    logic [639:0] flip;
    flip = '0;
    for (int k = 0; k < 8; k++)
      flip = flip | lane_error(k, lane, random_nonzero());
    return flip;
  endfunction

  function automatic logic [639:0] uncorrectable_pattern(input int s, input logic [31:0] address);
    return random_source::uncorrectable_flip(dram_read(s, address), address, model_rd_map[s]);
  endfunction

  function automatic void queue_mixed(input int s, input int count);
    logic [31:0] address;
    command_t    command;
    for (int i = 0; i < count; i++) begin
      address = random32();
      case (random_below(16))
        0, 1, 2, 3, 4: void'(queue_read(s, address, '0));
        5:             void'(queue_read(s, address, lane_error(random_below(8), random_below(10), random_nonzero())));
        6:             void'(queue_read(s, address, device_failure(random_below(10))));
        7: begin
          command        = new_command(s, OP_READ, address);
          command.source = address ^ (32'h1 << random_below(32));
          enqueue(s, command);
        end
        8, 9, 10, 11:  void'(queue_write(s, address, random512(), random_enables()));
        12:            void'(queue_merge(s, address, random512(), random_enables(), device_failure(random_below(10))));
        default:       void'(queue_merge(s, address, random512(), random_enables(), '0));
      endcase
    end
  endfunction

  function automatic bit busy();
    for (int s = 0; s < 2; s++) begin
      if (command_queue[s].size() > 0 || fabric_queue[s].size() > 0 || phy_queue[s].size() > 0 ||
          expect_queue[s].size() > 0 || fab_rd_valid[s] === 1'b1)
        return 1;
      if (return_queue[s].size() > 0) begin
        if (!tolerant[s] || idle_since[s] < 0 || cycle - idle_since[s] < 40)
          return 1;
      end
    end
    return (write_at.size() > 0 || free_at.size() > 0);
  endfunction

  // Lines still awaited after the fabric side went quiet were dropped whole.
  function automatic void settle_drops();
    int id;
    for (int s = 0; s < 2; s++)
      if (tolerant[s])
        while (return_queue[s].size() > 0) begin
          id = return_queue[s].pop_front();
          if (return_half[s] != 0)
            fail($sformatf("fab_%s_rd returned half 0 of tag %0d without half 1", (s == 0) ? "a" : "b",
                           lines[id].command.tag));
          return_half[s] = 0;
          dropped[s]++;
          model_overrun_tags[s].push_back(int'(lines[id].command.tag));
          model_event(s, EVENT_OVERRUN);
        end
  endfunction

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 12) begin
      @(posedge clk_core);
      if (busy())
        quiet = 0;
      else
        quiet++;
    end
    settle_drops();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic wait_blackout();
    wait_cycles(2);
    while (blackout[0] || blackout[1] || core_reset_low)
      @(posedge clk_core);
  endtask

  task automatic assert_core_reset(input real fraction);
    @(posedge clk_core);
    #(period_ns * fraction);
    rst_core_n = 1'b0;
    flush_core_models();
  endtask

  task automatic release_core_reset();
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
  endtask

  task automatic core_reset(input int low_cycles, input real fraction);
    assert_core_reset(fraction);
    wait_cycles(low_cycles);
    release_core_reset();
  endtask

  task automatic start_run();
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    flush_core_models();
    repeat (6) @(posedge clk_reg);
    #1.3;
    rst_reg_n = 1'b1;
    wait_cycles(8);
    release_core_reset();
    wait_blackout();
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================
  function automatic int window_rate(input int first, input int line_period, input bit writes);
    int  window;
    int  count;
    real microseconds;
    window = line_period * ((10000 + line_period - 1) / line_period);
    count  = 0;
    for (int s = 0; s < 2; s++) begin
      if (writes) begin
        for (int i = 0; i < write_marks[s].size(); i++)
          if (write_marks[s][i] >= first && write_marks[s][i] < first + window)
            count++;
      end else begin
        for (int i = 0; i < read_marks[s].size(); i++)
          if (read_marks[s][i] >= first && read_marks[s][i] < first + window)
            count++;
      end
    end
    microseconds = real'(window) * period_ns / 1000.0;
    return int'($floor(real'(count) * 64.0 / microseconds));
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================
  // --------------------------------------------------------------------------
  // workload: full-rate reads, then full-rate writes, then MERGEs
  // --------------------------------------------------------------------------
  task automatic test_workload();
    logic [31:0] written [2][$];
    logic [31:0] address;
    logic [639:0] flip;
    logic [63:0] enable;
    int          read_lines;
    int          write_lines;
    int          merge_lines;
    int          read_mbps;
    int          write_mbps;
    read_lines  = 20 + (10000 + read_spacing - 1) / read_spacing + 40;
    write_lines = 20 + 5000 + 40;
    merge_lines = 200;
    start_run();

    phase("full-rate reads");
    measure_reads = 1;
    for (int i = 0; i < read_lines; i++)
      for (int s = 0; s < 2; s++) begin
        flip = '0;
        if (random_below(32) == 0)
          flip = lane_error(random_below(8), random_below(10), random_nonzero());
        void'(queue_read(s, random32(), flip));
      end
    wait_idle();
    measure_reads = 0;

    phase("full-rate writes with fabric writes");
    measure_writes = 1;
    for (int i = 0; i < write_lines; i++)
      for (int s = 0; s < 2; s++) begin
        address = random32();
        if (i < merge_lines)
          written[s].push_back(address);
        enable = (random_below(8) == 0) ? random_enables() : '1;
        void'(queue_write(s, address, random512(), enable));
      end
    wait_idle();
    measure_writes = 0;

    phase("full-rate MERGEs");
    for (int i = 0; i < merge_lines; i++)
      for (int s = 0; s < 2; s++) begin
        flip = '0;
        if (i % 8 == 3)
          flip = lane_error(random_below(8), random_below(10), random_nonzero());
        void'(queue_merge(s, written[s][i], random512(), random_enables(), flip));
      end
    wait_idle();

    if (read_marks[0].size() < 40 || write_marks[0].size() < 40) begin
      fail("too few lines for the figures");
      return;
    end
    read_mbps  = window_rate(read_marks[0][20], read_spacing, 0);
    write_mbps = window_rate(write_marks[0][20], 2, 1);
    if (merges_seen != 2 * merge_lines)
      fail($sformatf("%0d MERGE lines written, %0d expected", merges_seen, 2 * merge_lines));
    $display("FIGURE read_mbps %0d", read_mbps);
    $display("FIGURE write_mbps %0d", write_mbps);
    $display("FIGURE read_latency_cycles %0d", read_latency_max);
    $display("FIGURE merge_latency_cycles %0d", merge_latency_max);
    check_all_registers();
  endtask

  // --------------------------------------------------------------------------
  // errors: corrected, misdirected, uncorrectable, poisoned and failed lines,
  // collisions and overruns, then every event bit cleared alone
  // --------------------------------------------------------------------------
  function automatic void inject_unexpected(input int s, input int arrival, input bit lone);
    command_t command;
    line_t    line;
    command            = new_command(s, OP_READ, random32());
    command.unexpected = 1;
    command.lone       = lone;
    line               = new_line(command, arrival - phy_latency);
    line.arrival_cycle = arrival;
    lines[command.id]  = line;
    phy_queue[s].push_back(command.id);
  endfunction

  function automatic logic [31:0] two_bits();
    int first;
    int second;
    first  = random_below(32);
    second = (first + 1 + random_below(31)) % 32;
    return (32'h1 << first) | (32'h1 << second);
  endfunction

  task automatic test_errors();
    logic [11:0] base;
    int          device;
    logic [31:0] address;
    logic [31:0] poisoned [2][$];
    logic [31:0] clean    [2][$];
    command_t    command;
    command_t    first;
    command_t    second;
    logic [5:0]  collision_slots [4];
    logic [5:0]  slot;
    logic [5:0]  other;
    int          collisions;
    collision_slots = '{6'h2A, 6'h15, 6'h3F, 6'h00};
    start_run();
    register_write(12'h008, 32'h0000_3F3F);

    phase("corrected errors at every device position");
    for (int i = 0; i < 10 * repeats; i++)
      for (int s = 0; s < 2; s++) begin
        void'(queue_read(s, random32(), device_failure(i % 10)));
        void'(queue_read(s, random32(), lane_error(i % 8, i % 10, random_nonzero())));
      end
    wait_idle();
    check_logs();

    phase("misdirected reads, every address bit");
    for (int j = 0; j < 32 * repeats; j++)
      for (int s = 0; s < 2; s++) begin
        address        = random32();
        command        = new_command(s, OP_READ, address);
        command.source = address ^ (32'h1 << (j % 32));
        enqueue(s, command);
      end
    for (int i = 0; i < 6 * repeats; i++)
      for (int s = 0; s < 2; s++) begin
        address        = random32();
        command        = new_command(s, OP_READ, address);
        command.source = address ^ ((i % 2 == 0) ? two_bits() : random32());
        enqueue(s, command);
      end
    wait_idle();
    check_logs();

    phase("uncorrectable patterns");
    for (int i = 0; i < 16 * repeats; i++)
      for (int s = 0; s < 2; s++) begin
        address = random32();
        void'(queue_read(s, address, uncorrectable_pattern(s, address)));
      end
    wait_idle();
    check_logs();

    phase("MERGE of poisoned read data");
    for (int s = 0; s < 2; s++) begin
      address = random32();
      poisoned[s].push_back(address);
      void'(queue_merge(s, address, random512(), random_enables(), uncorrectable_pattern(s, address)));
      address = random32();
      poisoned[s].push_back(address);
      void'(queue_merge(s, address, random512(), '1, uncorrectable_pattern(s, address)));
      address        = random32();
      poisoned[s].push_back(address);
      command        = buffered_command(s, OP_MERGE, allocate_slot(s), address, random512(), random_enables());
      command.source = address ^ (32'h1 << random_below(32));
      enqueue(s, command);
      address      = random32();
      poisoned[s].push_back(address);
      command      = buffered_command(s, OP_MERGE, allocate_slot(s), address, random512(), random_enables());
      command.lone = 1;
      enqueue(s, command);
      address = random32();
      clean[s].push_back(address);
      void'(queue_merge(s, address, random512(), random_enables(), device_failure(random_below(10))));
    end
    wait_idle();
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < poisoned[s].size(); i++) begin
        command               = new_command(s, OP_READ, poisoned[s][i]);
        command.expect_poison = 1;
        enqueue(s, command);
      end
      for (int i = 0; i < clean[s].size(); i++)
        void'(queue_read(s, clean[s][i], '0));
    end
    wait_idle();
    check_logs();

    phase("failed device with a misdirected read");
    for (int i = 0; i < 48 * repeats; i++)
      for (int s = 0; s < 2; s++) begin
        address               = random32();
        command               = new_command(s, OP_READ, address);
        command.source        = address ^ ((i % 48 < 40) ? (32'h1 << ((7 * i + s) % 32)) : two_bits());
        stimulus_flip[command.id]          = device_failure((i + 3 * s) % 10);
        command.expect_poison = 1;
        enqueue(s, command);
      end
    wait_idle();
    check_logs();

    // Each case runs on one subchannel with the status cleared, so that every
    // DFI_PROTOCOL and UNCORRECTABLE bit is seen to come from its own line.
    phase("lone half 0 and read data with no descriptor, each subchannel alone");
    for (int s = 0; s < 2; s++) begin
      register_write(12'h004, 32'h0000_3F3F);
      void'(queue_read(s, random32(), '0));
      command      = new_command(s, OP_READ, random32());
      command.lone = 1;
      enqueue(s, command);
      void'(queue_read(s, random32(), '0));
      wait_idle();
      check_register(12'h004);
      check_register((s == 0) ? 12'h118 : 12'h218);
      check_logs();
    end
    // A corrected line goes ahead of the dropped one, so that a line made of the
    // dropped data would count its device again.
    for (int s = 0; s < 2; s++)
      for (int lone = 0; lone < 2; lone++) begin
        base   = (s == 0) ? 12'h100 : 12'h200;
        device = 3 + 4 * lone;
        void'(queue_read(s, random32(), lane_error(random_below(8), device, random_nonzero())));
        wait_idle();
        register_write(12'h004, 32'h0000_3F3F);
        inject_unexpected(s, cycle + 4, 1'(lone));
        wait_idle();
        check_register(12'h004);
        check_register(base + 12'h018);
        check_register(base + 12'h01C);
        check_register(base + 12'h020);
        check_register(base + 12'h040 + 12'(4 * device));
        void'(queue_read(s, random32(), '0));
        void'(queue_read(1 - s, random32(), '0));
        wait_idle();
        check_register(12'h004);
        clear_logs();
      end

    phase("reserved op");
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < 4 * repeats; i++) begin
        void'(queue_read(s, random32(), '0));
        command = new_command(s, OP_RESERVED, random32());
        enqueue(s, command);
        void'(queue_write(s, random32(), random512(), random_enables()));
        command = new_command(s, OP_RESERVED, random32());
        enqueue(s, command);
      end
    wait_idle();
    check_all_registers();
    check_irq();
    register_write(12'h004, 32'h0000_3F3F);
    check_register(12'h004);
    check_irq();

    // A takes the slots in this order and B their complements, so that every bit of
    // COLLISION_SLOT rises and falls on both. The last COLLISION event is left set.
    phase("collisions on slots of alternating and full bit patterns");
    foreach (collision_slots[round]) begin
      collisions = count_collisions;
      for (int s = 0; s < 2; s++) begin
        slot = collision_slots[round] ^ ((s == 0) ? 6'h00 : 6'h3F);
        do
          other = allocate_slot(s);
        while (other == slot);
        first              = buffered_command(s, OP_WRITE, other, random32(), random512(), '1);
        first.not_before   = cycle + 30;
        second             = buffered_command(s, OP_WRITE, slot, random32(), random512(), random_enables());
        second.force_issue = 1;
        second.relative_to = first.id;
        second.offset      = 1;
        enqueue(s, first);
        enqueue(s, second);
      end
      wait_idle();
      if (count_collisions != collisions + 2)
        fail($sformatf("testbench: %0d collisions in round %0d, 2 intended", count_collisions - collisions, round));
      check_register(12'h004);
      check_register(12'h12C);
      check_register(12'h22C);
      check_irq();
      if (round < $size(collision_slots) - 1) begin
        register_write(12'h004, 32'h0000_1010);
        check_register(12'h004);
        check_irq();
      end
    end

    phase("a stall beyond the rule on both subchannels");
    for (int s = 0; s < 2; s++) begin
      ready_mode[s] = 2;
      stall_from[s] = cycle + 60 + 5 * s;
      stall_to[s]   = stall_from[s] + 24;
      dropped[s]    = 0;
    end
    for (int i = 0; i < 60; i++)
      for (int s = 0; s < 2; s++)
        void'(queue_read(s, random32(), '0));
    wait_idle();
    for (int s = 0; s < 2; s++) begin
      if (dropped[s] == 0)
        fail($sformatf("testbench: a 24-cycle stall on %s dropped no line", subchannel_name(s)));
      ready_mode[s] = 0;
    end
    check_register(12'h004);
    check_register(12'h128);
    check_register(12'h228);
    check_irq();

    // THRESHOLD at 1 on a cleared counter makes the next corrected line set the event.
    phase("every event of both subchannels, then each bit cleared alone");
    for (int s = 0; s < 2; s++) begin
      base   = (s == 0) ? 12'h100 : 12'h200;
      device = (s == 0) ? 6 : 1;
      register_write(base + 12'h040 + 12'(4 * device), 32'h0000_0000);
      register_write(base + 12'h010, 32'h0000_0001);
      void'(queue_read(s, random32(), lane_error(random_below(8), device, random_nonzero())));
      address = random32();
      void'(queue_read(s, address, uncorrectable_pattern(s, address)));
      address        = random32();
      command        = new_command(s, OP_READ, address);
      command.source = address ^ (32'h1 << random_below(32));
      enqueue(s, command);
      command      = new_command(s, OP_READ, random32());
      command.lone = 1;
      enqueue(s, command);
    end
    wait_idle();
    for (int s = 0; s < 2; s++) begin
      if (model_events[s] != 6'h3F)
        fail($sformatf("testbench: events %02h of %s, all six intended", model_events[s], subchannel_name(s)));
      register_write(((s == 0) ? 12'h100 : 12'h200) + 12'h010, 32'h0000_0000);
    end
    check_register(12'h004);
    check_irq();
    for (int b = 0; b < 14; b++) begin
      if (b == 6 || b == 7)
        continue;
      register_write(12'h008, 32'h1 << b);
      check_irq();
      register_write(12'h004, {18'b0, ~model_events[1], 2'b0, ~model_events[0]});
      check_register(12'h004);
      check_irq();
      register_write(12'h008, 32'h0000_3F3F & ~(32'h1 << b));
      check_irq();
      register_write(12'h004, 32'h1 << b);
      check_register(12'h004);
      check_irq();
    end
    register_write(12'h008, 32'h0000_3F3F);
    check_register(12'h004);
    check_irq();
  endtask

  // --------------------------------------------------------------------------
  // merges: byte enables, adjacent DFI slots, collisions, slots used twice,
  // fabric writes through the holding register
  // --------------------------------------------------------------------------
  task automatic test_merges();
    logic [31:0]  addresses [2][$];
    logic [511:0] data;
    logic [5:0]   slot;
    logic [639:0] flip;
    command_t     first;
    command_t     second;
    command_t     third;
    command_t     stream [2][$];
    fabric_t      item;
    int           lag;
    int           first_half;
    int           group;
    int           half;
    logic [5:0]   batch_slot      [24];
    logic [511:0] batch_data      [24];
    logic [63:0]  batch_enable    [24];
    int           batch_last_half [24];
    start_run();
    register_write(12'h008, 32'h0000_3F3F);

    phase("partial WRITEs and MERGEs read back");
    for (int i = 0; i < 24 * repeats; i++)
      for (int s = 0; s < 2; s++) begin
        addresses[s].push_back(random32());
        void'(queue_write(s, addresses[s][i], random512(), random_enables()));
      end
    wait_idle();
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < addresses[s].size(); i++)
        void'(queue_read(s, addresses[s][i], '0));
    wait_idle();
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < addresses[s].size(); i++) begin
        case (i % 3)
          0:       flip = device_failure(random_below(10));
          1:       flip = lane_error(random_below(8), random_below(10), random_nonzero());
          default: flip = '0;
        endcase
        void'(queue_merge(s, addresses[s][i], random512(), random_enables(), flip));
      end
    wait_idle();
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < addresses[s].size(); i++)
        void'(queue_read(s, addresses[s][i], '0));
    wait_idle();

    phase("MERGE and WRITE on adjacent DFI slots");
    mixed_neighbours = 0;
    for (int i = 0; i < 96 * repeats; i++)
      for (int s = 0; s < 2; s++)
        if (i % 2 == 0)
          void'(queue_merge(s, random32(), random512(), random_enables(), '0));
        else
          void'(queue_write(s, random32(), random512(), random_enables()));
    wait_idle();
    if (mixed_neighbours < 40)
      fail($sformatf("only %0d MERGE and WRITE lines on adjacent DFI slots", mixed_neighbours));
    check_counts(0);
    check_counts(1);

    phase("a WRITE one cycle after another overlaps its second DFI cycle");
    for (int s = 0; s < 2; s++) begin
      first                = buffered_command(s, OP_WRITE, allocate_slot(s), random32(), random512(), '1);
      first.not_before     = cycle + 30;
      second               = buffered_command(s, OP_WRITE, allocate_slot(s), random32(), random512(), '1);
      second.force_issue   = 1;
      second.relative_to   = first.id;
      second.offset        = 1;
      enqueue(s, first);
      enqueue(s, second);
    end
    wait_idle();
    check_register(12'h004);
    check_register(12'h12C);
    check_register(12'h22C);

    phase("a WRITE onto the second cycle of a MERGE is discarded; one two cycles later is not");
    for (int s = 0; s < 2; s++) begin
      first              = buffered_command(s, OP_MERGE, allocate_slot(s), random32(), random512(), random_enables());
      first.not_before   = cycle + 30;
      second             = buffered_command(s, OP_WRITE, allocate_slot(s), random32(), random512(), '1);
      second.force_issue = 1;
      second.relative_to = first.id;
      second.offset      = phy_latency + merge_latency - write_latency + 1;
      third              = buffered_command(s, OP_WRITE, allocate_slot(s), random32(), random512(), random_enables());
      third.force_issue  = 1;
      third.relative_to  = first.id;
      third.offset       = phy_latency + merge_latency - write_latency + 2;
      enqueue(s, first);
      enqueue(s, second);
      enqueue(s, third);
    end
    wait_idle();
    check_register(12'h004);
    check_register(12'h12C);
    check_register(12'h22C);

    phase("descriptors sharing one slot each read and release it");
    for (int s = 0; s < 2; s++) begin
      slot                = allocate_slot(s);
      first               = buffered_command(s, OP_WRITE, slot, random32(), random512(), random_enables());
      second              = new_command(s, OP_WRITE, random32());
      second.slot         = slot;
      second.after_fabric = first.after_fabric;
      third               = new_command(s, OP_MERGE, random32());
      third.slot          = slot;
      third.after_fabric  = first.after_fabric;
      slot_last_command[s][slot] = third.id;
      enqueue(s, first);
      enqueue(s, second);
      enqueue(s, third);
    end
    wait_idle();

    phase("a fabric write in the cycle of the buffer read leaves the read with the old bytes");
    for (int s = 0; s < 2; s++) begin
      slot             = allocate_slot(s);
      first            = buffered_command(s, OP_WRITE, slot, random32(), random512(), '1);
      first.not_before = cycle + 30;
      enqueue(s, first);
      data = random512();
      for (int half = 0; half < 2; half++) begin
        item.id            = next_id;
        item.slot          = slot;
        item.half          = 1'(half);
        item.data          = data[256 * half +: 256];
        item.enable        = random32();
        item.after_command = -1;
        item.relative_to   = first.id;
        item.offset        = 2 + half;
        next_id++;
        fabric_queue[s].push_back(item);
      end
      second              = new_command(s, OP_WRITE, random32());
      second.slot         = slot;
      second.after_fabric = item.id;
      slot_last_command[s][slot] = second.id;
      enqueue(s, second);
    end
    wait_idle();

    // A stream of WRITEs reads u_wbuf_lo and u_wbuf_hi in alternate cycles, and fabric
    // writes for the next lines run beside it at one a cycle. Two lags put each half
    // into the cycles of its own macro's reads in one of them, where it waits in the
    // holding register. Halves alternate or come in pairs of one half, which leaves a
    // held half waiting while the other macro is idle. Either half goes first, so that
    // a held half written into the wrong macro is not covered by a later write.
    for (int pass = 0; pass < 8; pass++) begin
      lag           = 1 + pass % 2;
      first_half    = (pass / 2) % 2;
      group         = 1 + pass / 4;
      paired_halves = (group == 2);
      phase($sformatf("fabric writes %0d of a half at a time, half %0d first, %0d cycles after full-rate WRITEs",
                      group, first_half, lag));
      for (int s = 0; s < 2; s++) begin
        addresses[s].delete();
        stream[s].delete();
        for (int i = 0; i < 24; i++) begin
          addresses[s].push_back(random32());
          first              = new_command(s, OP_WRITE, addresses[s][i]);
          first.slot         = allocate_slot(s);
          first.after_fabric = queue_fabric_line(s, first.slot, random512(), (i % 4 == 0) ? random_enables() : '1);
          slot_last_command[s][first.slot] = first.id;
          stream[s].push_back(first);
        end
      end
      wait_idle();
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < 24; i++) begin
          enqueue(s, stream[s][i]);
          batch_slot[i]   = allocate_slot(s);
          batch_data[i]   = random512();
          batch_enable[i] = (i % 4 == 1) ? random_enables() : '1;
        end
        for (int i = 0; i < 24; i += group)
          for (int order = 0; order < 2; order++)
            for (int m = 0; m < group; m++) begin
              half               = order ^ first_half;
              item.id            = next_id;
              item.slot          = batch_slot[i + m];
              item.half          = 1'(half);
              item.data          = batch_data[i + m][256 * half +: 256];
              item.enable        = batch_enable[i + m][32 * half +: 32];
              item.after_command = slot_last_command[s][item.slot];
              item.relative_to   = stream[s][i].id;
              item.offset        = lag + order * group + m;
              next_id++;
              fabric_queue[s].push_back(item);
              batch_last_half[i + m] = item.id;
            end
        for (int i = 0; i < 24; i++) begin
          addresses[s].push_back(random32());
          second              = new_command(s, OP_WRITE, addresses[s][24 + i]);
          second.slot         = batch_slot[i];
          second.after_fabric = batch_last_half[i];
          slot_last_command[s][second.slot] = second.id;
          enqueue(s, second);
        end
      end
      wait_idle();
      for (int s = 0; s < 2; s++)
        for (int i = 0; i < addresses[s].size(); i++)
          void'(queue_read(s, addresses[s][i], '0));
      wait_idle();
    end
    paired_halves = 0;
    check_all_registers();
    check_irq();
  endtask

  // --------------------------------------------------------------------------
  // stalls: inside the stated rule, then beyond it
  // --------------------------------------------------------------------------
  task automatic test_stalls();
    logic [31:0]  address;
    logic [639:0] flip;
    start_run();
    register_write(12'h008, 32'h0000_3F3F);

    phase("random stalls inside the rule");
    for (int s = 0; s < 2; s++) begin
      ready_mode[s]   = 1;
      stall_chance[s] = 150;
      stall_period[s] = 0;
    end
    for (int i = 0; i < 500; i++)
      for (int s = 0; s < 2; s++) begin
        address = random32();
        case (random_below(12))
          0:       flip = lane_error(random_below(8), random_below(10), random_nonzero());
          1:       flip = uncorrectable_pattern(s, address);
          default: flip = '0;
        endcase
        void'(queue_read(s, address, flip));
      end
    wait_idle();

    phase("one-cycle stalls every 100 cycles");
    for (int s = 0; s < 2; s++) begin
      stall_chance[s] = 0;
      stall_period[s] = 100;
    end
    for (int i = 0; i < 400; i++)
      for (int s = 0; s < 2; s++)
        void'(queue_read(s, random32(), '0));
    wait_idle();
    check_register(12'h004);
    check_counts(0);
    check_counts(1);

    phase("a 24-cycle stall beyond the rule");
    for (int s = 0; s < 2; s++) begin
      ready_mode[s] = 2;
      stall_from[s] = cycle + 80 + 7 * s;
      stall_to[s]   = stall_from[s] + 24;
      dropped[s]    = 0;
    end
    for (int i = 0; i < 120; i++)
      for (int s = 0; s < 2; s++)
        void'(queue_read(s, random32(), '0));
    wait_idle();
    for (int s = 0; s < 2; s++) begin
      if (dropped[s] == 0)
        fail($sformatf("a 24-cycle stall on %s dropped no line", subchannel_name(s)));
      $display("stall beyond the rule: %0d lines dropped on %s", dropped[s], subchannel_name(s));
      tolerant[s]   = 0;
      ready_mode[s] = 0;
    end
    check_register(12'h004);
    check_register(12'h128);
    check_register(12'h228);
    check_irq();

    phase("stalls of 6 to 21 cycles in full-rate reads");
    for (int s = 0; s < 2; s++) begin
      ready_mode[s]   = 3;
      stall_period[s] = 70 + 9 * s;
      stall_from[s]   = cycle + 40;
      stall_to[s]     = stall_from[s] + 8 * stall_period[s];
    end
    for (int i = 0; i < 320; i++)
      for (int s = 0; s < 2; s++)
        void'(queue_read(s, random32(), '0));
    wait_idle();
    for (int s = 0; s < 2; s++) begin
      $display("stalls of 6 to 21 cycles: %0d lines dropped in all on %s", dropped[s], subchannel_name(s));
      ready_mode[s] = 0;
    end
    check_register(12'h004);
    check_register(12'h128);
    check_register(12'h228);

    phase("reads after the overrun");
    for (int i = 0; i < 100; i++)
      for (int s = 0; s < 2; s++)
        void'(queue_read(s, random32(), '0));
    wait_idle();
    check_all_registers();

    // A full queue of lines three cycles apart would break the 64-cycle PHY rule.
    if (read_spacing > 2)
      return;
    phase("READs one a cycle fill the expected queue");
    for (int s = 0; s < 2; s++)
      issue_spacing[s] = 1;
    for (int i = 0; i < 80; i++)
      for (int s = 0; s < 2; s++)
        void'(queue_read(s, random32(), '0));
    wait_idle();
    for (int s = 0; s < 2; s++) begin
      issue_spacing[s] = read_spacing;
      $display("expected queue of %s: at most %0d reads outstanding", subchannel_name(s), queue_peak[s]);
    end
  endtask

  // --------------------------------------------------------------------------
  // resets: each reset alone, in traffic and around register accesses, then
  // both in scan_mode
  // --------------------------------------------------------------------------
  function automatic void queue_first_access();
    for (int s = 0; s < 2; s++) begin
      void'(queue_read(s, random32(), '0));
      void'(queue_write(s, random32(), random512(), random_enables()));
      void'(queue_merge(s, random32(), random512(), random_enables(), '0));
      void'(queue_read(s, random32(), '0));
    end
  endfunction

  task automatic write_maps(input int s, input logic [39:0] rd_map, input logic [39:0] wr_map);
    logic [11:0] base;
    base = (s == 0) ? 12'h100 : 12'h200;
    if (model_rd_map[s][31:0] != rd_map[31:0])
      register_write(base + 12'h000, rd_map[31:0]);
    if (model_rd_map[s][39:32] != rd_map[39:32])
      register_write(base + 12'h004, {24'b0, rd_map[39:32]});
    if (model_wr_map[s][31:0] != wr_map[31:0])
      register_write(base + 12'h008, wr_map[31:0]);
    if (model_wr_map[s][39:32] != wr_map[39:32])
      register_write(base + 12'h00C, {24'b0, wr_map[39:32]});
  endtask

  function automatic logic [39:0] rotated_map(input int shift);
    logic [39:0] map;
    for (int n = 0; n < 10; n++)
      map[4 * n +: 4] = 4'((n + shift) % 10);
    return map;
  endfunction

  function automatic logic [39:0] random_permutation();
    int          entries [10];
    int          pick;
    int          swap;
    logic [39:0] map;
    for (int i = 0; i < 10; i++)
      entries[i] = i;
    for (int i = 9; i > 0; i--) begin
      pick          = random_below(i + 1);
      swap          = entries[i];
      entries[i]    = entries[pick];
      entries[pick] = swap;
    end
    for (int i = 0; i < 10; i++)
      map[4 * i +: 4] = 4'(entries[i]);
    return map;
  endfunction

  task automatic test_resets();
    logic [31:0] address;
    logic [31:0] value;
    logic [39:0] permutation;
    int          waited;
    start_run();

    phase("core state that the core reset must clear");
    register_write(12'h008, 32'h0000_3F3F);
    register_write(12'h110, 32'h0000_0009);
    register_write(12'h148, 32'h0000_0005);
    permutation = random_permutation();
    write_maps(1, permutation, ecc_reference::inverse_map(permutation));
    void'(queue_read(0, random32(), uncorrectable_pattern(0, 32'h0)));
    wait_idle();
    check_irq();

    phase("core reset alone in mid-traffic");
    queue_mixed(0, 150);
    queue_mixed(1, 150);
    wait_cycles(120);
    assert_core_reset(0.37);
    wait_cycles(20);
    queue_first_access();
    release_core_reset();
    wait_blackout();
    wait_idle();
    check_all_registers();
    check_irq();

    phase("short core reset: reads issued before it come back in the blackout");
    for (int i = 0; i < 30 * repeats; i++)
      for (int s = 0; s < 2; s++)
        void'(queue_read(s, random32(), '0));
    wait_cycles(40);
    assert_core_reset(0.61);
    wait_cycles(2);
    queue_first_access();
    release_core_reset();
    wait_blackout();
    wait_idle();
    check_register(12'h004);

    phase("core reset while the fabric holds off returned lines");
    for (int s = 0; s < 2; s++) begin
      ready_mode[s] = 2;
      stall_from[s] = cycle + 40 + 2 * s;
      stall_to[s]   = stall_from[s] + 30;
    end
    for (int i = 0; i < 30; i++)
      for (int s = 0; s < 2; s++)
        void'(queue_read(s, random32(), '0));
    wait_cycles(43);
    assert_core_reset(0.37);
    wait_cycles(10);
    release_core_reset();
    for (int s = 0; s < 2; s++)
      ready_mode[s] = 0;
    wait_blackout();
    wait_idle();

    phase("register reset alone in mid-traffic, with a write attempted during it");
    register_write(12'h008, 32'h0000_0002);
    void'(queue_read(0, random32(), device_failure(2) | lane_error(3, 7, 8'h3C)));
    wait_idle();
    check_irq();
    queue_mixed(0, 200);
    queue_mixed(1, 200);
    wait_cycles(60);
    @(negedge clk_reg);
    #1.7;
    rst_reg_n = 1'b0;
    repeat (5) @(negedge clk_reg);
    reg_write = 1'b1;
    reg_addr  = 12'h110;
    reg_wdata = 32'h0000_0055;
    reg_req   = 1'b1;
    repeat (4) @(negedge clk_reg);
    reg_req = 1'b0;
    repeat (3) @(negedge clk_reg);
    #2.3;
    rst_reg_n = 1'b1;
    register_read(12'h000, value);
    if (value !== 32'h000E_CC01)
      fail($sformatf("ID read in the first cycle after rst_reg_n reads %08h", value));
    wait_idle();
    check_register(12'h110);
    check_irq();
    check_counts(0);

    phase("core reset while a register read waits; the read is served after it");
    register_write(12'h110, 32'h0000_1234);
    @(negedge clk_reg);
    reg_write = 1'b0;
    reg_addr  = 12'h110;
    reg_req   = 1'b1;
    #0.3;
    rst_core_n = 1'b0;
    flush_core_models();
    fork
      begin
        wait_cycles(30);
        release_core_reset();
      end
      begin
        waited = 0;
        while (reg_ack !== 1'b1 && waited < 500) begin
          @(negedge clk_reg);
          waited++;
        end
        value   = reg_rdata;
        reg_req = 1'b0;
        while (reg_ack !== 1'b0 && waited < 500) begin
          @(negedge clk_reg);
          waited++;
        end
        if (waited >= 500)
          fail("register read across a core reset did not complete");
        else if (value !== 32'h0)
          fail($sformatf("THRESHOLD read across a core reset reads %08h, expected the reset value 0", value));
      end
    join
    wait_blackout();
    wait_idle();

    phase("register write during a core reset lands after it");
    assert_core_reset(0.5);
    fork
      begin
        wait_cycles(40);
        release_core_reset();
      end
      register_write(12'h210, 32'h0000_0066);
    join
    wait_blackout();
    check_register(12'h210);

    phase("core reset right after reg_ack of a write rises; the write is not repeated");
    @(negedge clk_reg);
    reg_write = 1'b1;
    reg_addr  = 12'h110;
    reg_wdata = 32'h0000_0077;
    reg_req   = 1'b1;
    waited    = 0;
    while (reg_ack !== 1'b1 && waited < 500) begin
      @(negedge clk_reg);
      waited++;
    end
    model_register_write(12'h110, 32'h0000_0077);
    rst_core_n = 1'b0;
    flush_core_models();
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 500) begin
      @(negedge clk_reg);
      waited++;
    end
    if (waited >= 500)
      fail("register write before a core reset did not complete");
    wait_cycles(20);
    queue_first_access();
    fork
      release_core_reset();
      begin
        @(posedge clk_core);
        register_read(12'h000, value);
        if (value !== 32'h000E_CC01)
          fail($sformatf("ID read right after the core reset reads %08h", value));
      end
    join
    wait_blackout();
    wait_idle();
    check_register(12'h110);
    check_all_registers();
    check_irq();

    // In scan_mode the pin is the domain reset, so it acts at the next edge of its
    // clock and the blackout counts from the pin's release.
    phase("core reset in scan_mode during traffic");
    scan_mode = 1'b1;
    queue_mixed(0, 60);
    queue_mixed(1, 60);
    wait_cycles(80);
    assert_core_reset(0.37);
    wait_cycles(4);
    queue_first_access();
    release_core_reset();
    wait_blackout();
    wait_idle();
    check_all_registers();

    phase("register reset in scan_mode with reg_ack and reg_irq high");
    register_write(12'h008, 32'h0000_3F3F);
    address = random32();
    void'(queue_read(1, address, uncorrectable_pattern(1, address)));
    wait_idle();
    check_irq();
    @(negedge clk_reg);
    reg_write = 1'b0;
    reg_addr  = 12'h000;
    reg_req   = 1'b1;
    waited    = 0;
    while (reg_ack !== 1'b1 && waited < 500) begin
      @(negedge clk_reg);
      waited++;
    end
    if (waited >= 500)
      fail("ID read before the register reset did not complete");
    @(posedge clk_reg);
    #1.1;
    rst_reg_n = 1'b0;
    @(posedge clk_reg);
    #(reg_period_ns / 4.0);
    if (reg_ack !== 1'b0 || reg_rdata !== 32'h0 || reg_irq !== 1'b0)
      fail($sformatf("scan_mode: reg_ack %b, reg_rdata %h, reg_irq %b at the first clk_reg edge of rst_reg_n",
                     reg_ack, reg_rdata, reg_irq));
    reg_req = 1'b0;
    repeat (3) @(posedge clk_reg);
    #1.3;
    rst_reg_n = 1'b1;
    // Cycle 6 of functional mode, less the four synchronizer stages
    repeat (2) @(posedge clk_reg);
    #(reg_period_ns / 4.0);
    if (reg_irq !== 1'b1)
      fail("reg_irq low in cycle 2 after rst_reg_n rose in scan_mode");
    register_read(12'h000, value);
    if (value !== 32'h000E_CC01)
      fail($sformatf("ID read after the register reset in scan_mode reads %08h", value));

    phase("back to functional mode and a normal reset");
    scan_mode = 1'b0;
    start_run();
    queue_first_access();
    wait_idle();
    check_all_registers();
  endtask

  // --------------------------------------------------------------------------
  // registers: map, fields, maps in traffic, counters, interrupts, log, writes
  // racing counter updates
  // --------------------------------------------------------------------------
  // One line for each counter of a subchannel: a corrected line on every device in
  // either order, an uncorrectable line and a misdirected read. Maps must be identity.
  function automatic void queue_counter_lines(input int s, input bit descending);
    logic [31:0] address;
    command_t    command;
    for (int i = 0; i < 10; i++)
      void'(queue_read(s, random32(), lane_error(random_below(8), descending ? 9 - i : i, random_nonzero())));
    address = random32();
    void'(queue_read(s, address, uncorrectable_pattern(s, address)));
    address        = random32();
    command        = new_command(s, OP_READ, address);
    command.source = address ^ (32'h1 << random_below(32));
    enqueue(s, command);
  endfunction

  function automatic void expect_counters(input int s, input logic [15:0] value);
    for (int index = 0; index < 12; index++)
      if (model_counter(s, index) != value)
        fail($sformatf("testbench: counter 0x%03h of the model at 0x%04h, the lines were meant to bring it to 0x%04h",
                       counter_address(s, index), model_counter(s, index), value));
  endfunction

  // The write lands after reg_req rises and at least two clk_reg periods before reg_ack
  // rises, because the acknowledge passes both flip-flops of its synchronizer before the
  // clk_reg side registers it. Lines that arrive after that add to the written value,
  // and lines counted before reg_req cannot. A device of -1 races UNCORR_COUNT with
  // uncorrectable lines.
  task automatic counter_race(input int s, input logic [11:0] counter, input int device);
    int          ids [$];
    int          id;
    int          least;
    int          most;
    int          settled;
    logic [31:0] address;
    logic [31:0] written;
    logic [31:0] value;
    written = 32'h0000_1000 + 32'(random_below(4096));
    for (int i = 0; i < 160; i++) begin
      address = random32();
      if (device >= 0)
        ids.push_back(queue_read(s, address, lane_error(random_below(8), device, random_nonzero())));
      else
        ids.push_back(queue_read(s, address, uncorrectable_pattern(s, address)));
      void'(queue_read(1 - s, random32(), '0));
    end
    wait_cycles(60 + random_below(40));
    register_access(1, counter, written, value);
    settled = reg_ack_cycle - int'($floor(2.0 * reg_period_ns / period_ns)) + 2;
    wait_idle();
    least = 0;
    most  = 0;
    foreach (ids[i]) begin
      id = ids[i];
      if (device >= 0 && (lines[id].result.line_class != CLASS_CORRECTED || lines[id].result.device != 4'(device)))
        continue;
      if (device < 0 && lines[id].result.line_class != CLASS_UNCORRECTABLE)
        continue;
      if (lines[id].arrival_cycle >= settled)
        least++;
      if (lines[id].arrival_cycle + read_latency + 4 >= reg_request_cycle)
        most++;
    end
    register_read(counter, value);
    $display("register 0x%03h written 0x%04h while its lines streamed: reads 0x%04h, bounds 0x%04h to 0x%04h",
             counter, written[15:0], value[15:0], written[15:0] + 16'(least), written[15:0] + 16'(most));
    if (value[15:0] < written[15:0] + 16'(least) || value[15:0] > written[15:0] + 16'(most))
      fail($sformatf("register 0x%03h reads 0x%04h after a write of 0x%04h against %0d to %0d later lines",
                     counter, value[15:0], written[15:0], least, most));
    if (device >= 0)
      model_dev_count[s][device] = value[15:0];
    else
      model_uncorr[s] = value[15:0];
  endtask

  task automatic test_registers();
    logic [11:0]  unlisted [16];
    logic [11:0]  base;
    logic [31:0]  patterns [4];
    logic [31:0]  event_mask;
    int           device;
    logic [31:0]  value;
    logic [39:0]  permutation [2];
    logic [39:0]  map;
    logic [31:0]  address;
    logic [31:0]  written [2][$];
    logic [639:0] flip;
    command_t     command;
    patterns = '{32'h0000_AAAA, 32'h0000_5555, 32'h0000_0000, 32'hFFFF_FFFF};
    start_run();
    phase("reset values");
    check_all_registers();

    // Random values into every register, listed or not, then one read of each.
    phase("every field and unlisted addresses written and read");
    unlisted = '{12'h00C, 12'h010, 12'h040, 12'h0FC, 12'h030, 12'h130, 12'h13C, 12'h168,
                 12'h1FC, 12'h230, 12'h268, 12'h2FC, 12'h300, 12'h400, 12'h800, 12'hFFC};
    for (int s = 0; s < 2; s++) begin
      base = (s == 0) ? 12'h100 : 12'h200;
      for (int offset = 'h00; offset <= 'h2C; offset += 4)
        register_write(base + 12'(offset), random32());
      for (int d = 0; d < 10; d++)
        register_write(base + 12'h040 + 12'(4 * d), random32());
    end
    register_write(12'h000, 32'hFFFF_FFFF);
    register_write(12'h004, 32'hFFFF_FFFF);
    register_write(12'h008, 32'hFFFF_FFFF);
    foreach (unlisted[i])
      register_write(unlisted[i], 32'hFFFF_FFFF);
    check_all_registers();
    foreach (unlisted[i])
      check_register(unlisted[i]);
    check_register(12'h003);
    register_write(12'h112, 32'h0000_BEEF);
    check_register(12'h111);
    register_write(12'h008, 32'h0000_0000);
    register_write(12'h110, 32'h0000_0000);
    register_write(12'h210, 32'h0000_0000);

    phase("non-identity maps in traffic");
    for (int s = 0; s < 2; s++) begin
      permutation[s] = random_permutation();
      write_maps(s, permutation[s], ecc_reference::inverse_map(permutation[s]));
    end
    for (int i = 0; i < 16; i++)
      for (int s = 0; s < 2; s++) begin
        address = random32();
        written[s].push_back(address);
        void'(queue_write(s, address, random512(), random_enables()));
      end
    wait_idle();
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < written[s].size(); i++) begin
        if (i % 2 == 0)
          void'(queue_read(s, written[s][i], '0));
        else
          void'(queue_read(s, written[s][i], device_failure(int'(permutation[s][4 * (i % 10) +: 4]))));
      end
    wait_idle();
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < 8; i++)
        void'(queue_merge(s, written[s][i], random512(), random_enables(),
                          lane_error(i, int'(permutation[s][4 * ((i + 3) % 10) +: 4]), random_nonzero())));
    wait_idle();
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < 8; i++)
        void'(queue_read(s, written[s][i], '0));
    wait_idle();

    phase("map entries above 9: a lane driven zero, a symbol read as zero");
    map = ecc_reference::inverse_map(permutation[0]);
    map[4 * int'(permutation[0][12 +: 4]) +: 4] = 4'hF;
    write_maps(0, permutation[0], map);
    for (int i = 0; i < 4; i++) begin
      address = random32();
      written[0].push_back(address);
      void'(queue_write(0, address, random512(), '1));
    end
    wait_idle();
    write_maps(0, permutation[0], ecc_reference::inverse_map(permutation[0]));
    for (int i = 16; i < 20; i++)
      void'(queue_read(0, written[0][i], '0));
    wait_idle();
    map = permutation[1];
    map[20 +: 4] = 4'hC;
    write_maps(1, map, ecc_reference::inverse_map(permutation[1]));
    for (int i = 0; i < 4; i++)
      void'(queue_read(1, written[1][i], '0));
    wait_idle();
    write_maps(0, IDENTITY_MAP, IDENTITY_MAP);
    write_maps(1, IDENTITY_MAP, IDENTITY_MAP);
    check_register(12'h100);
    check_register(12'h20C);

    // The ten rotations put every symbol on every lane once, on both maps of both
    // subchannels; the reversed and two random maps follow.
    phase("every lane and symbol pair of both maps, written and read back");
    for (int m = 0; m < 13; m++) begin
      for (int s = 0; s < 2; s++) begin
        if (m < 10)
          map = rotated_map((m + 5 * s) % 10);
        else if (m == 10)
          map = 40'h01_2345_6789;
        else
          map = random_permutation();
        write_maps(s, ecc_reference::inverse_map(map), map);
        for (int i = 0; i < 3; i++) begin
          address = random32();
          flip    = (i == 1) ? lane_error(random_below(8), random_below(10), random_nonzero()) : '0;
          void'(queue_write(s, address, random512(), (i == 2) ? random_enables() : '1));
          void'(queue_read(s, address, flip));
        end
      end
      wait_idle();
    end
    write_maps(0, IDENTITY_MAP, IDENTITY_MAP);
    write_maps(1, IDENTITY_MAP, IDENTITY_MAP);

    phase("saturating counters");
    register_write(12'h148, 32'h0000_FFFE);
    register_write(12'h118, 32'h0000_FFFE);
    register_write(12'h11C, 32'h0000_FFFF);
    for (int i = 0; i < 3; i++)
      void'(queue_read(0, random32(), device_failure(2)));
    for (int i = 0; i < 2; i++) begin
      address = random32();
      void'(queue_read(0, address, uncorrectable_pattern(0, address)));
    end
    address        = random32();
    command        = new_command(0, OP_READ, address);
    command.source = address ^ 32'h0000_0100;
    enqueue(0, command);
    wait_idle();
    check_register(12'h148);
    check_register(12'h118);
    check_register(12'h11C);

    phase("THRESHOLD written with full patterns");
    for (int s = 0; s < 2; s++) begin
      base = (s == 0) ? 12'h100 : 12'h200;
      foreach (patterns[i]) begin
        register_write(base + 12'h010, patterns[i]);
        check_register(base + 12'h010);
      end
    end

    // THRESHOLD is left at 0xFFFF, so every device reaches it, and no write may set the event.
    phase("counters written to all ones and read back");
    register_write(12'h004, 32'h0000_3F3F);
    for (int s = 0; s < 2; s++) begin
      base = (s == 0) ? 12'h100 : 12'h200;
      for (int index = 0; index < 12; index++) begin
        register_write(counter_address(s, index), 32'hFFFF_FFFF);
        check_register(counter_address(s, index));
      end
      check_register(base + 12'h014);
    end
    check_register(12'h004);

    phase("counters counted on from 0x7FFF");
    clear_logs();
    for (int s = 0; s < 2; s++) begin
      write_counters(s, 32'h0000_7FFF);
      queue_counter_lines(s, 1);
    end
    wait_idle();
    for (int s = 0; s < 2; s++) begin
      expect_counters(s, 16'h8000);
      check_counters(s);
      check_register(((s == 0) ? 12'h100 : 12'h200) + 12'h014);
    end
    check_register(12'h004);
    check_logs();

    // With THRESHOLD at 0xFFFF the line that saturates a device sets the event, and so
    // does every later line on it.
    phase("counters counted from 0xFFFE to saturation");
    register_write(12'h004, 32'h0000_3F3F);
    for (int s = 0; s < 2; s++) begin
      write_counters(s, 32'h0000_FFFE);
      check_register(((s == 0) ? 12'h100 : 12'h200) + 12'h014);
      queue_counter_lines(s, 0);
    end
    wait_idle();
    for (int s = 0; s < 2; s++) begin
      expect_counters(s, 16'hFFFF);
      check_counters(s);
      check_register(((s == 0) ? 12'h100 : 12'h200) + 12'h014);
    end
    check_register(12'h004);
    check_logs();
    register_write(12'h004, 32'h0000_0101);
    check_register(12'h004);
    for (int s = 0; s < 2; s++)
      queue_counter_lines(s, 1);
    wait_idle();
    for (int s = 0; s < 2; s++) begin
      expect_counters(s, 16'hFFFF);
      check_counters(s);
    end
    check_register(12'h004);
    clear_logs();

    phase("counters and THRESHOLD cleared");
    for (int s = 0; s < 2; s++) begin
      base = (s == 0) ? 12'h100 : 12'h200;
      write_counters(s, 32'h0000_0000);
      check_counts(s);
      register_write(base + 12'h010, 32'hFFFF_0000);
      check_register(base + 12'h010);
    end

    // Each subchannel on a device of its own, with the counter cleared first so that
    // the third line is the one that reaches THRESHOLD.
    phase("threshold, THRESHOLD_HIT, reg_irq and W1C");
    for (int s = 0; s < 2; s++) begin
      base       = (s == 0) ? 12'h100 : 12'h200;
      device     = (s == 0) ? 4 : 7;
      event_mask = 32'h1 << (8 * s);
      register_write(12'h008, event_mask);
      register_write(base + 12'h040 + 12'(4 * device), 32'h0000_0000);
      register_write(base + 12'h010, 32'h0000_0003);
      for (int i = 0; i < 2; i++)
        void'(queue_read(s, random32(), device_failure(device)));
      wait_idle();
      check_register(12'h004);
      check_register(base + 12'h014);
      check_irq();
      void'(queue_read(s, random32(), lane_error(5, device, 8'h81)));
      wait_idle();
      check_register(12'h004);
      check_register(base + 12'h014);
      check_irq();
      register_write(12'h004, 32'h0000_0000);
      check_register(12'h004);
      check_irq();
      register_write(12'h004, event_mask);
      check_register(12'h004);
      check_register(base + 12'h014);
      check_irq();
      register_write(base + 12'h040 + 12'(4 * device), 32'h0000_0000);
      check_register(base + 12'h014);
      register_write(base + 12'h040 + 12'(4 * device), 32'h0000_0002);
      void'(queue_read(s, random32(), device_failure(device)));
      wait_idle();
      check_register(12'h004);
      check_register(base + 12'h040 + 12'(4 * device));
      check_irq();
      register_write(base + 12'h010, 32'h0000_0000);
      check_register(base + 12'h014);
    end

    phase("log capture and clear");
    clear_logs();
    check_register(12'h220);
    void'(queue_read(1, random32(), device_failure(4)));
    address = random32();
    void'(queue_read(1, address, uncorrectable_pattern(1, address)));
    wait_idle();
    check_register(12'h220);
    check_register(12'h224);
    clear_logs();
    check_register(12'h220);
    address        = random32();
    command        = buffered_command(1, OP_MERGE, allocate_slot(1), address, random512(), random_enables());
    command.source = address ^ 32'h0400_0000;
    enqueue(1, command);
    wait_idle();
    check_register(12'h220);
    check_register(12'h224);

    phase("each enable bit alone");
    for (int b = 0; b < 14; b++) begin
      if (b == 6 || b == 7)
        continue;
      register_write(12'h008, 32'h1 << b);
      check_irq();
    end
    register_write(12'h008, 32'h0000_3F3F);
    check_irq();

    phase("DEV_COUNT and UNCORR_COUNT written while their lines stream at full rate");
    counter_race(0, 12'h14C, 3);
    counter_race(1, 12'h218, -1);
    check_counts(0);
    check_counts(1);

    phase("register reads while both subchannels read at full rate");
    for (int i = 0; i < 300; i++)
      for (int s = 0; s < 2; s++)
        void'(queue_read(s, random32(), '0));
    for (int i = 0; i < 4; i++) begin
      register_read(12'h000, value);
      if (value !== 32'h000E_CC01)
        fail($sformatf("ID reads %08h in traffic", value));
    end
    wait_idle();
    check_all_registers();
  endtask

  // --------------------------------------------------------------------------
  // vectors: the committed vector files through the reference and the design
  // --------------------------------------------------------------------------
  function automatic int vector_count(input string path);
    int    fd;
    int    count;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    count = 0;
    while (!$feof(fd) && count == 0) begin
      void'($fgets(text, fd));
      void'($sscanf(text, "// %d vectors", count));
    end
    $fclose(fd);
    if (count == 0)
      fail($sformatf("%s gives no vector count", path));
    return count;
  endfunction

  task automatic ensure_maps(input int s, input logic [39:0] rd_map, input logic [39:0] wr_map);
    if (model_rd_map[s] == rd_map && model_wr_map[s] == wr_map)
      return;
    wait_idle();
    write_maps(s, rd_map, wr_map);
  endtask

  task automatic test_vectors();
    logic [1227:0] encode_vectors [512];
    logic [1239:0] decode_vectors [512];
    logic [1971:0] merge_vectors  [512];
    int            encode_total;
    int            decode_total;
    int            merge_total;
    logic [1227:0] e;
    logic [1239:0] d;
    logic [1971:0] m;
    decode_t       result;
    logic [511:0]  data;
    logic [639:0]  expected;
    logic [639:0]  burst;
    command_t      command;
    int            s;
    int            mismatches;
    int            selected;
    encode_total = vector_count("tests/cases/encode.hex");
    decode_total = vector_count("tests/cases/decode.hex");
    merge_total  = vector_count("tests/cases/merge.hex");
    if (encode_total == 0 || decode_total == 0 || merge_total == 0)
      return;
    $readmemh("tests/cases/encode.hex", encode_vectors, 0, encode_total - 1);
    $readmemh("tests/cases/decode.hex", decode_vectors, 0, decode_total - 1);
    $readmemh("tests/cases/merge.hex", merge_vectors, 0, merge_total - 1);

    phase("the reference code against the files");
    mismatches = 0;
    for (int i = 0; i < encode_total; i++) begin
      e = encode_vectors[i];
      expected = ecc_reference::encode_line(e[1151:640], e[1227:1196], e[1192], e[1191:1152]);
      if (expected !== {e[319:0], e[639:320]}) begin
        mismatches++;
        fail($sformatf("testbench encoder differs from encode vector %0d", i));
      end
    end
    for (int i = 0; i < decode_total; i++) begin
      d = decode_vectors[i];
      result = ecc_reference::decode_line({d[847:528], d[1167:848]}, d[1239:1208], d[1207:1168]);
      if (result.line_class !== d[525:524] || result.device !== d[523:520] || result.mask !== d[519:512] ||
          (d[525:524] <= CLASS_CORRECTED && result.data !== d[511:0])) begin
        mismatches++;
        fail($sformatf("testbench decoder differs from decode vector %0d: class %0d device %0d mask %02h",
                       i, result.line_class, result.device, result.mask));
      end
    end
    for (int i = 0; i < merge_total; i++) begin
      m = merge_vectors[i];
      result = '0;
      if (m[1969:1968] == OP_MERGE)
        result = ecc_reference::decode_line({m[1535:1216], m[1855:1536]}, m[1967:1936], m[1935:1896]);
      for (int j = 0; j < 64; j++)
        data[8 * j +: 8] = m[640 + j] ? m[704 + 8 * j +: 8] : result.data[8 * j +: 8];
      expected = ecc_reference::encode_line(data, m[1967:1936], result.line_class >= CLASS_UNCORRECTABLE, m[1895:1856]);
      if (expected !== {m[319:0], m[639:320]}) begin
        mismatches++;
        fail($sformatf("testbench write path differs from merge vector %0d", i));
      end
    end
    $display("vectors: %0d encode, %0d decode, %0d merge; %0d differ from the testbench reference",
             encode_total, decode_total, merge_total, mismatches);

    // Every vector with identity maps goes through the design, and a spread of the
    // others within a budget of map changes, which cost about 90 cycles a register.
    start_run();
    phase("decode vectors");
    s = 0;
    selected = 0;
    for (int i = 0; i < decode_total; i++) begin
      d = decode_vectors[i];
      if (d[1207:1168] != IDENTITY_MAP) begin
        selected++;
        if (selected % vector_stride != 1)
          continue;
      end
      ensure_maps(s, d[1207:1168], model_wr_map[s]);
      command                = new_command(s, OP_READ, d[1239:1208]);
      command.override       = 1;
      stimulus_burst[command.id] = {d[847:528], d[1167:848]};
      enqueue(s, command);
      s = 1 - s;
    end
    wait_idle();

    phase("encode vectors");
    selected = 0;
    for (int i = 0; i < encode_total; i++) begin
      e = encode_vectors[i];
      if (e[1191:1152] != IDENTITY_MAP) begin
        selected++;
        if (selected % vector_stride != 1)
          continue;
      end
      ensure_maps(s, IDENTITY_MAP, e[1191:1152]);
      if (e[1192]) begin
        command = buffered_command(s, OP_MERGE, allocate_slot(s), e[1227:1196], e[1151:640], '1);
        do
          burst = {random320(), random320()};
        while (ecc_reference::decode_line(burst, e[1227:1196], IDENTITY_MAP).line_class < CLASS_UNCORRECTABLE);
        command.override           = 1;
        stimulus_burst[command.id] = burst;
      end else
        command = buffered_command(s, OP_WRITE, allocate_slot(s), e[1227:1196], e[1151:640], '1);
      command.vector              = 1;
      vector_expected[command.id] = {e[319:0], e[639:320]};
      enqueue(s, command);
      s = 1 - s;
    end
    wait_idle();

    phase("merge vectors");
    selected = 0;
    for (int i = 0; i < merge_total; i++) begin
      m = merge_vectors[i];
      if (m[1935:1896] != IDENTITY_MAP || m[1895:1856] != IDENTITY_MAP) begin
        selected++;
        if (selected % vector_stride != 1)
          continue;
      end
      ensure_maps(s, m[1935:1896], m[1895:1856]);
      command = buffered_command(s, (m[1969:1968] == OP_MERGE) ? OP_MERGE : OP_WRITE, allocate_slot(s),
                                 m[1967:1936], m[1215:704], m[703:640]);
      if (m[1969:1968] == OP_MERGE) begin
        command.override           = 1;
        stimulus_burst[command.id] = {m[1535:1216], m[1855:1536]};
      end
      command.vector              = 1;
      vector_expected[command.id] = {m[319:0], m[639:320]};
      enqueue(s, command);
      s = 1 - s;
    end
    wait_idle();
    write_maps(0, IDENTITY_MAP, IDENTITY_MAP);
    write_maps(1, IDENTITY_MAP, IDENTITY_MAP);
    check_all_registers();
  endtask

  // --------------------------------------------------------------------------
  // mixed: random traffic with fabric stalls inside the rule
  // --------------------------------------------------------------------------
  task automatic test_mixed();
    logic [31:0] value;
    start_run();
    register_write(12'h008, 32'h0000_3F3F);
    register_write(12'h110, 32'h0000_0004);
    register_write(12'h210, 32'h0000_0002);
    for (int s = 0; s < 2; s++) begin
      ready_mode[s]   = 1;
      stall_chance[s] = 60;
    end
    queue_mixed(0, 700);
    queue_mixed(1, 700);
    for (int i = 0; i < 6; i++) begin
      register_read(12'h000, value);
      if (value !== 32'h000E_CC01)
        fail($sformatf("ID reads %08h in traffic", value));
    end
    wait_idle();
    check_all_registers();
    check_irq();
  endtask

  // Each test runs in a process of its own, which keeps the simulator's build small.
  bit test_started  = 1'b0;
  bit test_finished = 1'b0;

  initial begin : run_workload
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1;
    end
  end

  initial begin : run_errors
    wait (test_started);
    if (test_name == "errors") begin
      test_errors();
      test_finished = 1;
    end
  end

  initial begin : run_merges
    wait (test_started);
    if (test_name == "merges") begin
      test_merges();
      test_finished = 1;
    end
  end

  initial begin : run_stalls
    wait (test_started);
    if (test_name == "stalls") begin
      test_stalls();
      test_finished = 1;
    end
  end

  initial begin : run_resets
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_finished = 1;
    end
  end

  initial begin : run_registers
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      test_finished = 1;
    end
  end

  initial begin : run_vectors
    wait (test_started);
    if (test_name == "vectors") begin
      test_vectors();
      test_finished = 1;
    end
  end

  initial begin : run_mixed
    wait (test_started);
    if (test_name == "mixed") begin
      test_mixed();
      test_finished = 1;
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================
  function automatic void finish_run();
    for (int s = 0; s < 2; s++)
      if (command_queue[s].size() > 0 || expect_queue[s].size() > 0 || return_queue[s].size() > 0)
        fail($sformatf("subchannel %s ended with %0d commands, %0d reads and %0d returns outstanding",
                       subchannel_name(s), command_queue[s].size(), expect_queue[s].size(),
                       return_queue[s].size()));
    if (write_at.size() > 0 || free_at.size() > 0)
      fail("run ended with DFI writes or slot releases outstanding");
    finishing = 1;
    $display("run %s: %0d cycles, %0d notes", test_name, cycle, notes);
    $display("checked: %0d fabric halves (%0d poisoned), %0d DFI write halves, %0d releases, %0d register reads",
             count_halves, count_poisoned, count_write_halves, count_frees, count_registers);
    $display("lines decoded: %0d clean, %0d corrected, %0d uncorrectable, %0d address errors; %0d collisions",
             count_classes[0], count_classes[1], count_classes[2], count_classes[3], count_collisions);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  function automatic void self_check();
    for (int i = 0; i <= 10; i++)
      if (ecc_reference::alpha_pow(i) != ALPHA[i])
        fail($sformatf("testbench: alpha^%0d table entry", i));
    if (ecc_reference::gf_inv(ALPHA[8] ^ ALPHA[9]) != CHECK_DIVISOR_INVERSE)
      fail("testbench: inverse of alpha^8 + alpha^9");
    for (int j = 0; j < 32; j++)
      if (ecc_reference::hash_column_formula(j) != HASH_COLUMN[j])
        fail($sformatf("testbench: hash column %0d", j));
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 4;
    // +repeats=N runs the case loops N times over. The count is a variable rather
    // than a constant, which also keeps the simulator from unrolling these loops.
    if (!$value$plusargs("repeats=%d", repeats))
      repeats = 1;
    if (!$value$plusargs("vector_stride=%d", vector_stride))
      vector_stride = 6;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    reg_period_ns  = 10.0;
    read_latency   = (lanes == 3) ? 7 : 6;
    read_spacing   = (lanes == 3) ? 3 : 2;
    phy_latency    = 16;
    merge_latency  = 10;
    write_latency  = 6;
    cycle_limit    = 100000;
    random_source::start(32'(seed));

    cycle             = 0;
    errors            = 0;
    notes             = 0;
    finishing         = 0;
    core_judge        = 0;
    core_reset_low    = 0;
    core_reset_start  = 0;
    core_release      = -1000;
    reset_acts        = 6;
    cmd_ready_due     = 67;
    wr_ready_due      = 5;
    reg_judge         = 0;
    reg_low_cycles    = 0;
    reg_ack_previous  = 0;
    next_id           = 1;
    measure_reads     = 0;
    measure_writes    = 0;
    read_latency_max  = 0;
    merge_latency_max = 0;
    merges_seen       = 0;
    mixed_neighbours  = 0;
    wr_ready_drops    = 0;
    paired_halves     = 0;
    count_halves       = 0;
    count_poisoned     = 0;
    count_write_halves = 0;
    count_frees        = 0;
    count_registers    = 0;
    count_collisions   = 0;
    for (int i = 0; i < 4; i++)
      count_classes[i] = 0;
    for (int s = 0; s < 2; s++) begin
      blackout[s]         = 0;
      return_half[s]      = 0;
      last_transfer[s]    = -100;
      last_read_accept[s] = -100;
      last_arrival[s]     = -100;
      issue_spacing[s]    = read_spacing;
      queue_peak[s]       = 0;
      next_tag[s]         = 8'(s * 128);
      next_slot[s]        = 0;
      ready_mode[s]       = 0;
      stall_chance[s]     = 0;
      stall_period[s]     = 0;
      stall_from[s]       = 0;
      stall_to[s]         = 0;
      stall_used[s]       = 0;
      last_stall[s]       = -100;
      tolerant[s]         = 0;
      dropped[s]          = 0;
      fifo_previous[s]    = 0;
      idle_since[s]       = -1;
      last_write_op[s]    = -1;
      last_write_cycle[s] = -100;
      last_accept[s]      = -100;
      last_accept_half[s] = 0;
      for (int half = 0; half < 2; half++) begin
        half_accept[s][half]        = -100;
        half_accept_before[s][half] = -100;
      end
      for (int slot = 0; slot < 64; slot++)
        slot_last_command[s][slot] = -1;
      dfi_rddata_valid[s] = 1'b0;
      dfi_rddata[s]       = '0;
      fab_rd_ready[s]     = 1'b1;
      fab_wr_valid[s]     = 1'b0;
      fab_wr_data[s]      = '0;
      fab_wr_be[s]        = '0;
      fab_wr_slot[s]      = '0;
      fab_wr_half[s]      = 1'b0;
      sch_cmd_valid[s]    = 1'b0;
      sch_cmd_op[s]       = '0;
      sch_cmd_rank[s]     = '0;
      sch_cmd_bg[s]       = '0;
      sch_cmd_bank[s]     = '0;
      sch_cmd_row[s]      = '0;
      sch_cmd_col[s]      = '0;
      sch_cmd_tag[s]      = '0;
      sch_cmd_slot[s]     = '0;
    end
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;
    model_core_reset();

    $display("run %s: seed %0d, %0d decode lanes, clk_core %0.3f ns", test_name, seed, lanes, period_ns);
    self_check();
    case (test_name)
      "workload", "errors", "merges", "stalls", "resets", "registers", "vectors", "mixed":
        test_started = 1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_finished = 1;
      end
    endcase
    wait (test_finished);
    wait_idle();
    if (wr_ready_drops > 0)
      fail($sformatf("fab_wr_ready was low in %0d cycles with a fabric write waiting", wr_ready_drops));
    finish_run();
  end

endmodule
