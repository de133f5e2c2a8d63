// ============================================================================
// reset_x_tb.sv   four-state check of control outputs around reset
// ============================================================================
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_NS        = 0.941;
  localparam real REG_NS         = 10.0;
  localparam int  CORE_RESET     = 80;    // core cycles with rst_core_n low
  localparam int  REG_RESET      = 12;    // register cycles with rst_reg_n low
  localparam int  RESET_SETTLE   = 8;     // cycles before a held output is judged
  localparam int  RELEASE_SETTLE = 12;    // core cycles after both releases
  localparam int  RUN            = 400;   // core cycles judged after that

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         clk_reg  = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n  = 1'b0;

  logic [319:0] dfi_a_rddata;
  logic         dfi_a_rddata_valid;
  logic [319:0] dfi_a_wrdata;
  logic         dfi_a_wrdata_en;
  logic         fab_a_rd_valid;
  logic         fab_a_rd_ready;
  logic [255:0] fab_a_rd_data;
  logic         fab_a_rd_poison;
  logic [7:0]   fab_a_rd_tag;
  logic         fab_a_rd_last;
  logic         fab_a_wr_valid;
  logic         fab_a_wr_ready;
  logic [255:0] fab_a_wr_data;
  logic [31:0]  fab_a_wr_be;
  logic [5:0]   fab_a_wr_slot;
  logic         fab_a_wr_half;
  logic         sch_a_cmd_valid;
  logic         sch_a_cmd_ready;
  logic [1:0]   sch_a_cmd_op;
  logic [1:0]   sch_a_cmd_rank;
  logic [2:0]   sch_a_cmd_bg;
  logic [1:0]   sch_a_cmd_bank;
  logic [17:0]  sch_a_cmd_row;
  logic [6:0]   sch_a_cmd_col;
  logic [7:0]   sch_a_cmd_tag;
  logic [5:0]   sch_a_cmd_slot;
  logic         sch_a_free_valid;
  logic [5:0]   sch_a_free_slot;

  logic [319:0] dfi_b_rddata;
  logic         dfi_b_rddata_valid;
  logic [319:0] dfi_b_wrdata;
  logic         dfi_b_wrdata_en;
  logic         fab_b_rd_valid;
  logic         fab_b_rd_ready;
  logic [255:0] fab_b_rd_data;
  logic         fab_b_rd_poison;
  logic [7:0]   fab_b_rd_tag;
  logic         fab_b_rd_last;
  logic         fab_b_wr_valid;
  logic         fab_b_wr_ready;
  logic [255:0] fab_b_wr_data;
  logic [31:0]  fab_b_wr_be;
  logic [5:0]   fab_b_wr_slot;
  logic         fab_b_wr_half;
  logic         sch_b_cmd_valid;
  logic         sch_b_cmd_ready;
  logic [1:0]   sch_b_cmd_op;
  logic [1:0]   sch_b_cmd_rank;
  logic [2:0]   sch_b_cmd_bg;
  logic [1:0]   sch_b_cmd_bank;
  logic [17:0]  sch_b_cmd_row;
  logic [6:0]   sch_b_cmd_col;
  logic [7:0]   sch_b_cmd_tag;
  logic [5:0]   sch_b_cmd_slot;
  logic         sch_b_free_valid;
  logic [5:0]   sch_b_free_slot;

  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_irq;

  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [31:0]  scan_in   = '0;
  logic [31:0]  scan_out;

  buddleia_ecc dut (.*);

  always #(CORE_NS / 2) clk_core = ~clk_core;
  always #(REG_NS / 2)  clk_reg  = ~clk_reg;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Control inputs stay idle and data inputs change every cycle, so that
  // only the reset can make a control output known.
  task automatic draw_data();
    dfi_a_rddata  = {10{$urandom()}};
    dfi_b_rddata  = {10{$urandom()}};
    fab_a_wr_data = {8{$urandom()}};
    fab_b_wr_data = {8{$urandom()}};
    fab_a_wr_be   = $urandom();
    fab_b_wr_be   = $urandom();
    sch_a_cmd_row = $urandom();
    sch_b_cmd_row = $urandom();
  endtask

  always @(negedge clk_core) begin
    draw_data();
  end

  initial begin
    draw_data();
    dfi_a_rddata_valid = 1'b0;
    dfi_b_rddata_valid = 1'b0;
    fab_a_rd_ready     = 1'b1;
    fab_b_rd_ready     = 1'b1;
    fab_a_wr_valid     = 1'b0;
    fab_b_wr_valid     = 1'b0;
    fab_a_wr_slot      = '0;
    fab_b_wr_slot      = '0;
    fab_a_wr_half      = 1'b0;
    fab_b_wr_half      = 1'b0;
    sch_a_cmd_valid    = 1'b0;
    sch_b_cmd_valid    = 1'b0;
    {sch_a_cmd_op, sch_a_cmd_rank, sch_a_cmd_bg, sch_a_cmd_bank, sch_a_cmd_col, sch_a_cmd_tag, sch_a_cmd_slot} = '0;
    {sch_b_cmd_op, sch_b_cmd_rank, sch_b_cmd_bg, sch_b_cmd_bank, sch_b_cmd_col, sch_b_cmd_tag, sch_b_cmd_slot} = '0;
    reg_req            = 1'b0;
    reg_write          = 1'b0;
    reg_addr           = '0;
    reg_wdata          = '0;
  end

  // ==========================================================================
  // Outputs under check
  // ==========================================================================

  localparam int CONTROLS = 16;

  logic control [CONTROLS];
  assign control = '{dfi_a_wrdata_en, fab_a_rd_valid, fab_a_rd_poison, fab_a_rd_last, fab_a_wr_ready,
                     sch_a_cmd_ready, sch_a_free_valid,
                     dfi_b_wrdata_en, fab_b_rd_valid, fab_b_rd_poison, fab_b_rd_last, fab_b_wr_ready,
                     sch_b_cmd_ready, sch_b_free_valid,
                     reg_ack, reg_irq};

  string control_name [CONTROLS] = '{
    "dfi_a_wrdata_en", "fab_a_rd_valid", "fab_a_rd_poison", "fab_a_rd_last", "fab_a_wr_ready",
    "sch_a_cmd_ready", "sch_a_free_valid",
    "dfi_b_wrdata_en", "fab_b_rd_valid", "fab_b_rd_poison", "fab_b_rd_last", "fab_b_wr_ready",
    "sch_b_cmd_ready", "sch_b_free_valid",
    "reg_ack", "reg_irq"};

  // held low during the core reset
  localparam int CORE_HELD = 10;

  logic core_held [CORE_HELD];
  assign core_held = '{sch_a_cmd_ready, sch_a_free_valid, fab_a_rd_valid, fab_a_wr_ready, dfi_a_wrdata_en,
                       sch_b_cmd_ready, sch_b_free_valid, fab_b_rd_valid, fab_b_wr_ready, dfi_b_wrdata_en};

  string core_held_name [CORE_HELD] = '{
    "sch_a_cmd_ready", "sch_a_free_valid", "fab_a_rd_valid", "fab_a_wr_ready", "dfi_a_wrdata_en",
    "sch_b_cmd_ready", "sch_b_free_valid", "fab_b_rd_valid", "fab_b_wr_ready", "dfi_b_wrdata_en"};

  // held low during the register reset
  logic [1:0] reg_held;
  assign reg_held = {reg_ack, reg_irq};

  // one item for each held group, each control output and the handshake
  localparam int ITEMS = CONTROLS + 3;

  bit failed [ITEMS];
  int judged;
  bit handshake_done;

  // Only the first failure of each item is printed.
  task automatic fail(input int item, input string what);
    if (!failed[item]) begin
      $display("xcheck: %0.3f ns: %s", $realtime, what);
    end
    failed[item] = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int passed;

    fork
      begin
        repeat (REG_RESET) @(posedge clk_reg);
        rst_reg_n = 1'b1;
      end
      begin
        repeat (CORE_RESET) @(posedge clk_core);
        rst_core_n = 1'b1;
      end
    join_none

    // core reset: from a few cycles in until the pin rises
    repeat (RESET_SETTLE) @(negedge clk_core);
    while (!rst_core_n) begin
      for (int i = 0; i < CORE_HELD; i++) begin
        if (core_held[i] !== 1'b0) begin
          fail(CONTROLS, $sformatf("%s is %b during the core reset", core_held_name[i], core_held[i]));
        end
      end
      judged++;
      @(negedge clk_core);
    end

    wait (rst_reg_n && rst_core_n);
    repeat (RELEASE_SETTLE) @(negedge clk_core);

    // both domains out of reset
    repeat (RUN) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) begin
          fail(i, $sformatf("%s is %b after reset", control_name[i], control[i]));
        end
      end
      judged++;
      @(negedge clk_core);
    end

    wait (handshake_done);

    // ========================================================================
    // Summary
    // ========================================================================

    passed = 0;
    for (int item = 0; item < ITEMS; item++) begin
      if (!failed[item]) begin
        passed++;
      end
    end
    if (passed != ITEMS) begin
      $error("xcheck: %0d of %0d items failed", ITEMS - passed, ITEMS);
    end else begin
      $display("xcheck: %0d samples, every control output known after reset and held during it", judged);
    end
    $display("xcheck: %0d passed, %0d failed", passed, ITEMS - passed);
    $finish;
  end

  initial begin
    #20us;
    $error("xcheck: the run did not end");
    $finish;
  end

  // register reset: from a few clk_reg cycles in until its pin rises
  initial begin
    repeat (RESET_SETTLE / 2) @(negedge clk_reg);
    while (!rst_reg_n) begin
      if (reg_held !== '0) begin
        fail(CONTROLS + 1, $sformatf("reg_ack, reg_irq %b during the register reset", reg_held));
      end
      judged++;
      @(negedge clk_reg);
    end
  end

  // One register read, so that the handshake outputs move too
  initial begin
    wait (rst_reg_n && rst_core_n);
    repeat (4) @(negedge clk_reg);
    reg_req = 1'b1;
    fork : handshake
      wait (reg_ack === 1'b1);
      begin
        repeat (20) @(negedge clk_reg);
        fail(CONTROLS + 2, "no reg_ack to a register read");
      end
    join_any
    disable handshake;
    @(negedge clk_reg);
    reg_req = 1'b0;
    handshake_done = 1'b1;
  end

endmodule
