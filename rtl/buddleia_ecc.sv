// ============================================================================
// buddleia_ecc.sv   chipkill ECC data path of one DDR5 channel
// ============================================================================

module buddleia_ecc #(
  parameter int DECODE_LANES = 4
) (
  input  logic          clk_core,
  input  logic          clk_reg,
  input  logic          rst_core_n,
  input  logic          rst_reg_n,
  input  logic [319:0]  dfi_a_rddata,
  input  logic          dfi_a_rddata_valid,
  output logic [319:0]  dfi_a_wrdata,
  output logic          dfi_a_wrdata_en,
  output logic          fab_a_rd_valid,
  input  logic          fab_a_rd_ready,
  output logic [255:0]  fab_a_rd_data,
  output logic          fab_a_rd_poison,
  output logic [7:0]    fab_a_rd_tag,
  output logic          fab_a_rd_last,
  input  logic          fab_a_wr_valid,
  output logic          fab_a_wr_ready,
  input  logic [255:0]  fab_a_wr_data,
  input  logic [31:0]   fab_a_wr_be,
  input  logic [5:0]    fab_a_wr_slot,
  input  logic          fab_a_wr_half,
  input  logic          sch_a_cmd_valid,
  output logic          sch_a_cmd_ready,
  input  logic [1:0]    sch_a_cmd_op,
  input  logic [1:0]    sch_a_cmd_rank,
  input  logic [2:0]    sch_a_cmd_bg,
  input  logic [1:0]    sch_a_cmd_bank,
  input  logic [17:0]   sch_a_cmd_row,
  input  logic [6:0]    sch_a_cmd_col,
  input  logic [7:0]    sch_a_cmd_tag,
  input  logic [5:0]    sch_a_cmd_slot,
  output logic          sch_a_free_valid,
  output logic [5:0]    sch_a_free_slot,
  input  logic [319:0]  dfi_b_rddata,
  input  logic          dfi_b_rddata_valid,
  output logic [319:0]  dfi_b_wrdata,
  output logic          dfi_b_wrdata_en,
  output logic          fab_b_rd_valid,
  input  logic          fab_b_rd_ready,
  output logic [255:0]  fab_b_rd_data,
  output logic          fab_b_rd_poison,
  output logic [7:0]    fab_b_rd_tag,
  output logic          fab_b_rd_last,
  input  logic          fab_b_wr_valid,
  output logic          fab_b_wr_ready,
  input  logic [255:0]  fab_b_wr_data,
  input  logic [31:0]   fab_b_wr_be,
  input  logic [5:0]    fab_b_wr_slot,
  input  logic          fab_b_wr_half,
  input  logic          sch_b_cmd_valid,
  output logic          sch_b_cmd_ready,
  input  logic [1:0]    sch_b_cmd_op,
  input  logic [1:0]    sch_b_cmd_rank,
  input  logic [2:0]    sch_b_cmd_bg,
  input  logic [1:0]    sch_b_cmd_bank,
  input  logic [17:0]   sch_b_cmd_row,
  input  logic [6:0]    sch_b_cmd_col,
  input  logic [7:0]    sch_b_cmd_tag,
  input  logic [5:0]    sch_b_cmd_slot,
  output logic          sch_b_free_valid,
  output logic [5:0]    sch_b_free_slot,
  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,
  output logic          reg_irq,
  input  logic          scan_en,
  input  logic          scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_core;
  logic rst_reg;

  ecc_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (rst_core)
  );

  ecc_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_n_pin (rst_reg_n),
    .scan_mode (scan_mode),
    .rst       (rst_reg)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic        access;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        irq;

  ecc_reg_cdc u_reg_cdc (
    .clk_reg      (clk_reg),
    .rst_reg      (rst_reg),
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .irq          (irq)
  );

  logic [39:0] a_rd_map;
  logic [39:0] a_wr_map;
  logic [39:0] b_rd_map;
  logic [39:0] b_wr_map;
  logic [15:0] a_threshold;
  logic [15:0] b_threshold;
  logic        a_log_write;
  logic        b_log_write;
  logic [7:0]  log_offset;
  logic [31:0] log_wdata;
  logic [31:0] a_log_rdata;
  logic [31:0] b_log_rdata;
  logic [5:0]  a_events;
  logic [5:0]  b_events;

  ecc_regs u_regs (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .a_rd_map     (a_rd_map),
    .a_wr_map     (a_wr_map),
    .b_rd_map     (b_rd_map),
    .b_wr_map     (b_wr_map),
    .a_threshold  (a_threshold),
    .b_threshold  (b_threshold),
    .a_log_write  (a_log_write),
    .b_log_write  (b_log_write),
    .log_offset   (log_offset),
    .log_wdata    (log_wdata),
    .a_log_rdata  (a_log_rdata),
    .b_log_rdata  (b_log_rdata),
    .a_events     (a_events),
    .b_events     (b_events),
    .irq          (irq)
  );

  // ==========================================================================
  // Subchannels
  // ==========================================================================

  ecc_subchannel #(.DECODE_LANES(DECODE_LANES)) u_sub_a (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .dfi_rddata       (dfi_a_rddata),
    .dfi_rddata_valid (dfi_a_rddata_valid),
    .dfi_wrdata       (dfi_a_wrdata),
    .dfi_wrdata_en    (dfi_a_wrdata_en),
    .fab_rd_valid     (fab_a_rd_valid),
    .fab_rd_ready     (fab_a_rd_ready),
    .fab_rd_data      (fab_a_rd_data),
    .fab_rd_poison    (fab_a_rd_poison),
    .fab_rd_tag       (fab_a_rd_tag),
    .fab_rd_last      (fab_a_rd_last),
    .fab_wr_valid     (fab_a_wr_valid),
    .fab_wr_ready     (fab_a_wr_ready),
    .fab_wr_data      (fab_a_wr_data),
    .fab_wr_be        (fab_a_wr_be),
    .fab_wr_slot      (fab_a_wr_slot),
    .fab_wr_half      (fab_a_wr_half),
    .sch_cmd_valid    (sch_a_cmd_valid),
    .sch_cmd_ready    (sch_a_cmd_ready),
    .sch_cmd_op       (sch_a_cmd_op),
    .sch_cmd_rank     (sch_a_cmd_rank),
    .sch_cmd_bg       (sch_a_cmd_bg),
    .sch_cmd_bank     (sch_a_cmd_bank),
    .sch_cmd_row      (sch_a_cmd_row),
    .sch_cmd_col      (sch_a_cmd_col),
    .sch_cmd_tag      (sch_a_cmd_tag),
    .sch_cmd_slot     (sch_a_cmd_slot),
    .sch_free_valid   (sch_a_free_valid),
    .sch_free_slot    (sch_a_free_slot),
    .rd_map           (a_rd_map),
    .wr_map           (a_wr_map),
    .threshold        (a_threshold),
    .log_write        (a_log_write),
    .log_read         (access),
    .log_offset       (log_offset),
    .log_wdata        (log_wdata),
    .log_rdata        (a_log_rdata),
    .events           (a_events)
  );

  ecc_subchannel #(.DECODE_LANES(DECODE_LANES)) u_sub_b (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .dfi_rddata       (dfi_b_rddata),
    .dfi_rddata_valid (dfi_b_rddata_valid),
    .dfi_wrdata       (dfi_b_wrdata),
    .dfi_wrdata_en    (dfi_b_wrdata_en),
    .fab_rd_valid     (fab_b_rd_valid),
    .fab_rd_ready     (fab_b_rd_ready),
    .fab_rd_data      (fab_b_rd_data),
    .fab_rd_poison    (fab_b_rd_poison),
    .fab_rd_tag       (fab_b_rd_tag),
    .fab_rd_last      (fab_b_rd_last),
    .fab_wr_valid     (fab_b_wr_valid),
    .fab_wr_ready     (fab_b_wr_ready),
    .fab_wr_data      (fab_b_wr_data),
    .fab_wr_be        (fab_b_wr_be),
    .fab_wr_slot      (fab_b_wr_slot),
    .fab_wr_half      (fab_b_wr_half),
    .sch_cmd_valid    (sch_b_cmd_valid),
    .sch_cmd_ready    (sch_b_cmd_ready),
    .sch_cmd_op       (sch_b_cmd_op),
    .sch_cmd_rank     (sch_b_cmd_rank),
    .sch_cmd_bg       (sch_b_cmd_bg),
    .sch_cmd_bank     (sch_b_cmd_bank),
    .sch_cmd_row      (sch_b_cmd_row),
    .sch_cmd_col      (sch_b_cmd_col),
    .sch_cmd_tag      (sch_b_cmd_tag),
    .sch_cmd_slot     (sch_b_cmd_slot),
    .sch_free_valid   (sch_b_free_valid),
    .sch_free_slot    (sch_b_free_slot),
    .rd_map           (b_rd_map),
    .wr_map           (b_wr_map),
    .threshold        (b_threshold),
    .log_write        (b_log_write),
    .log_read         (access),
    .log_offset       (log_offset),
    .log_wdata        (log_wdata),
    .log_rdata        (b_log_rdata),
    .events           (b_events)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The chains are stitched in the layout, which also connects scan_in.
  assign scan_out = '0;

endmodule
