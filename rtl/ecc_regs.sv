// ============================================================================
// ecc_regs.sv   register file, interrupt status and read multiplexer
// ============================================================================

module ecc_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        access,
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic [39:0] a_rd_map,
  output logic [39:0] a_wr_map,
  output logic [39:0] b_rd_map,
  output logic [39:0] b_wr_map,
  output logic [15:0] a_threshold,
  output logic [15:0] b_threshold,
  output logic        a_log_write,
  output logic        b_log_write,
  output logic [7:0]  log_offset,
  output logic [31:0] log_wdata,
  input  logic [31:0] a_log_rdata,
  input  logic [31:0] b_log_rdata,
  input  logic [5:0]  a_events,
  input  logic [5:0]  b_events,
  output logic        irq
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  localparam logic [31:0] ID_VALUE      = 32'h000E_CC01;
  localparam logic [39:0] MAP_IDENTITY  = 40'h98_7654_3210;

  localparam logic [3:0]  PAGE_GLOBAL   = 4'h0;
  localparam logic [3:0]  PAGE_A        = 4'h1;
  localparam logic [3:0]  PAGE_B        = 4'h2;

  localparam logic [5:0]  WORD_ID         = 6'h00;
  localparam logic [5:0]  WORD_IRQ_STATUS = 6'h01;
  localparam logic [5:0]  WORD_IRQ_ENABLE = 6'h02;

  localparam logic [5:0]  WORD_RD_MAP0    = 6'h00;
  localparam logic [5:0]  WORD_RD_MAP1    = 6'h01;
  localparam logic [5:0]  WORD_WR_MAP0    = 6'h02;
  localparam logic [5:0]  WORD_WR_MAP1    = 6'h03;
  localparam logic [5:0]  WORD_THRESHOLD  = 6'h04;

  logic [3:0] page;
  logic [5:0] word;
  logic       write;
  logic       write_global;
  logic       write_a;
  logic       write_b;
  logic       write_a_config;
  logic       write_b_config;

  assign page           = access_addr[11:8];
  assign word           = access_addr[7:2];
  assign write          = access && access_write;
  assign write_global   = write && (page == PAGE_GLOBAL);
  assign write_a        = write && (page == PAGE_A);
  assign write_b        = write && (page == PAGE_B);
  assign write_a_config = write_a && (word <= WORD_THRESHOLD);
  assign write_b_config = write_b && (word <= WORD_THRESHOLD);

  // ==========================================================================
  // Error log access
  // ==========================================================================

  assign a_log_write = write_a;
  assign b_log_write = write_b;
  assign log_offset  = access_addr[7:0];
  assign log_wdata   = access_wdata;

  // ==========================================================================
  // Subchannel configuration
  // ==========================================================================

  logic a_config_clk;
  logic b_config_clk;

  ecc_clock_gate u_a_config_gate (
    .clk       (clk),
    .enable    (rst || write_a_config),
    .scan_en   (scan_en),
    .gated_clk (a_config_clk)
  );

  ecc_clock_gate u_b_config_gate (
    .clk       (clk),
    .enable    (rst || write_b_config),
    .scan_en   (scan_en),
    .gated_clk (b_config_clk)
  );

  always_ff @(posedge a_config_clk) begin
    if (rst) begin
      a_rd_map    <= MAP_IDENTITY;
      a_wr_map    <= MAP_IDENTITY;
      a_threshold <= '0;
    end else if (write_a_config) begin
      case (word)
        WORD_RD_MAP0:   a_rd_map[31:0]  <= access_wdata;
        WORD_RD_MAP1:   a_rd_map[39:32] <= access_wdata[7:0];
        WORD_WR_MAP0:   a_wr_map[31:0]  <= access_wdata;
        WORD_WR_MAP1:   a_wr_map[39:32] <= access_wdata[7:0];
        WORD_THRESHOLD: a_threshold     <= access_wdata[15:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge b_config_clk) begin
    if (rst) begin
      b_rd_map    <= MAP_IDENTITY;
      b_wr_map    <= MAP_IDENTITY;
      b_threshold <= '0;
    end else if (write_b_config) begin
      case (word)
        WORD_RD_MAP0:   b_rd_map[31:0]  <= access_wdata;
        WORD_RD_MAP1:   b_rd_map[39:32] <= access_wdata[7:0];
        WORD_WR_MAP0:   b_wr_map[31:0]  <= access_wdata;
        WORD_WR_MAP1:   b_wr_map[39:32] <= access_wdata[7:0];
        WORD_THRESHOLD: b_threshold     <= access_wdata[15:0];
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Interrupt status and enable
  // ==========================================================================

  logic [11:0] irq_status;
  logic [11:0] irq_enable;
  logic [11:0] irq_clear;
  logic        write_irq_status;
  logic        write_irq_enable;

  assign write_irq_status = write_global && (word == WORD_IRQ_STATUS);
  assign write_irq_enable = write_global && (word == WORD_IRQ_ENABLE);
  assign irq_clear        = write_irq_status ? {access_wdata[13:8], access_wdata[5:0]} : 12'd0;

  // An event in the cycle of a clearing write stays set, so no event is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {b_events, a_events};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= '0;
    end else if (write_irq_enable) begin
      irq_enable <= {access_wdata[13:8], access_wdata[5:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  logic [31:0] global_rdata;
  logic [31:0] a_rdata;
  logic [31:0] b_rdata;
  logic [31:0] read_data;

  always_comb begin
    global_rdata = '0;
    case (word)
      WORD_ID:         global_rdata        = ID_VALUE;
      WORD_IRQ_STATUS: global_rdata[13:0]  = {irq_status[11:6], 2'b00, irq_status[5:0]};
      WORD_IRQ_ENABLE: global_rdata[13:0]  = {irq_enable[11:6], 2'b00, irq_enable[5:0]};
      default: ;
    endcase
  end

  always_comb begin
    a_rdata = a_log_rdata;
    b_rdata = b_log_rdata;
    case (word)
      WORD_RD_MAP0: begin
        a_rdata = a_rd_map[31:0];
        b_rdata = b_rd_map[31:0];
      end
      WORD_RD_MAP1: begin
        a_rdata = {24'd0, a_rd_map[39:32]};
        b_rdata = {24'd0, b_rd_map[39:32]};
      end
      WORD_WR_MAP0: begin
        a_rdata = a_wr_map[31:0];
        b_rdata = b_wr_map[31:0];
      end
      WORD_WR_MAP1: begin
        a_rdata = {24'd0, a_wr_map[39:32]};
        b_rdata = {24'd0, b_wr_map[39:32]};
      end
      WORD_THRESHOLD: begin
        a_rdata = {16'd0, a_threshold};
        b_rdata = {16'd0, b_threshold};
      end
      default: ;
    endcase
  end

  always_comb begin
    case (page)
      PAGE_GLOBAL: read_data = global_rdata;
      PAGE_A:      read_data = a_rdata;
      PAGE_B:      read_data = b_rdata;
      default:     read_data = '0;
    endcase
  end

  // Read data is taken one cycle after the access, when the error logs'
  // registered read data for this address has arrived.
  logic access_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_late <= 1'b0;
    end else begin
      access_late <= access;
    end
  end

  logic rdata_clk;

  ecc_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (rst || access_late),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      access_rdata <= '0;
    end else if (access_late) begin
      access_rdata <= read_data;
    end
  end

endmodule
