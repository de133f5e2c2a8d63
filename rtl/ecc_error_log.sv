// ============================================================================
// ecc_error_log.sv   error counters, line log and event pulses
// ============================================================================

module ecc_error_log (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        line_valid,
  input  logic [1:0]  line_class,
  input  logic [3:0]  line_device,
  input  logic [7:0]  line_cw_mask,
  input  logic [7:0]  line_tag,
  input  logic        line_merge,
  input  logic [31:0] line_address,
  input  logic        overrun,
  input  logic [7:0]  overrun_tag,
  input  logic        collision,
  input  logic [5:0]  collision_slot,
  input  logic        dfi_protocol,
  input  logic [15:0] threshold,
  input  logic        reg_write,
  input  logic        reg_read,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  reg_offset,
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,
  output logic [5:0]  events
);

  // ==========================================================================
  // Register decode
  // ==========================================================================

  localparam logic [5:0] WORD_THRESHOLD_HIT  = 6'h05;
  localparam logic [5:0] WORD_UNCORR_COUNT   = 6'h06;
  localparam logic [5:0] WORD_ADDR_ERR_COUNT = 6'h07;
  localparam logic [5:0] WORD_LOG_STATUS     = 6'h08;
  localparam logic [5:0] WORD_LOG_ADDRESS    = 6'h09;
  localparam logic [5:0] WORD_OVERRUN_TAG    = 6'h0A;
  localparam logic [5:0] WORD_COLLISION_SLOT = 6'h0B;
  localparam logic [5:0] WORD_DEV_COUNT      = 6'h10;

  localparam logic [1:0] CLASS_CLEAN         = 2'd0;
  localparam logic [1:0] CLASS_CORRECTED     = 2'd1;
  localparam logic [1:0] CLASS_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] CLASS_ADDRESS_ERROR = 2'd3;

  logic [5:0] word;
  logic       write_uncorr;
  logic       write_addr_err;
  logic       write_log_status;
  logic [9:0] write_dev;

  assign word             = reg_offset[7:2];
  assign write_uncorr     = reg_write && (word == WORD_UNCORR_COUNT);
  assign write_addr_err   = reg_write && (word == WORD_ADDR_ERR_COUNT);
  assign write_log_status = reg_write && (word == WORD_LOG_STATUS);

  always_comb begin
    for (int d = 0; d < 10; d++) begin
      write_dev[d] = reg_write && (word == WORD_DEV_COUNT + 6'(d));
    end
  end

  // ==========================================================================
  // Line classification
  // ==========================================================================

  logic       line_corrected;
  logic       line_uncorrectable;
  logic       line_address_error;
  logic       line_logged;
  logic [9:0] increment_dev;

  assign line_corrected     = line_valid && (line_class == CLASS_CORRECTED);
  assign line_uncorrectable = line_valid && (line_class == CLASS_UNCORRECTABLE);
  assign line_address_error = line_valid && (line_class == CLASS_ADDRESS_ERROR);
  assign line_logged        = line_valid && (line_class != CLASS_CLEAN);

  always_comb begin
    for (int d = 0; d < 10; d++) begin
      increment_dev[d] = line_corrected && (line_device == 4'(d));
    end
  end

  // ==========================================================================
  // Device counters
  // ==========================================================================

  logic [15:0] dev_count [10];
  logic [15:0] dev_count_next [10];
  logic [9:0]  dev_enable;
  logic [9:0]  dev_clk;

  for (genvar d = 0; d < 10; d++) begin : g_dev
    assign dev_count_next[d] = (dev_count[d] == 16'hFFFF) ? dev_count[d] : dev_count[d] + 16'd1;
    assign dev_enable[d]     = rst || write_dev[d] || increment_dev[d];

    ecc_clock_gate u_gate (
      .clk       (clk),
      .enable    (dev_enable[d]),
      .scan_en   (scan_en),
      .gated_clk (dev_clk[d])
    );

    logic [15:0] count;

    always_ff @(posedge dev_clk[d]) begin
      if (rst) begin
        count <= '0;
      end else if (write_dev[d]) begin
        count <= reg_wdata[15:0];
      end else if (increment_dev[d]) begin
        count <= dev_count_next[d];
      end
    end

    assign dev_count[d] = count;
  end

  // Threshold event and hit flags
  logic        device_in_range;
  logic [15:0] selected_next;
  logic        selected_written;
  logic        threshold_event;
  logic [9:0]  threshold_hit;

  assign device_in_range  = line_device < 4'd10;
  assign selected_next    = device_in_range ? dev_count_next[line_device] : 16'd0;
  assign selected_written = device_in_range ? write_dev[line_device] : 1'b0;
  assign threshold_event  = line_corrected && device_in_range && !selected_written &&
                            (threshold != 16'd0) && (selected_next == threshold);

  // The hit flags lag the counters by one cycle, which the register port
  // cannot observe.
  always_ff @(posedge clk) begin
    for (int d = 0; d < 10; d++) begin
      if (rst) begin
        threshold_hit[d] <= 1'b0;
      end else begin
        threshold_hit[d] <= (threshold != 16'd0) && (dev_count[d] >= threshold);
      end
    end
  end

  // ==========================================================================
  // Line counters
  // ==========================================================================

  logic [15:0] uncorr_count;
  logic [15:0] addr_err_count;
  logic        uncorr_enable;
  logic        addr_err_enable;
  logic        uncorr_clk;
  logic        addr_err_clk;

  assign uncorr_enable   = rst || write_uncorr || line_uncorrectable;
  assign addr_err_enable = rst || write_addr_err || line_address_error;

  ecc_clock_gate u_uncorr_gate (
    .clk       (clk),
    .enable    (uncorr_enable),
    .scan_en   (scan_en),
    .gated_clk (uncorr_clk)
  );

  ecc_clock_gate u_addr_err_gate (
    .clk       (clk),
    .enable    (addr_err_enable),
    .scan_en   (scan_en),
    .gated_clk (addr_err_clk)
  );

  always_ff @(posedge uncorr_clk) begin
    if (rst) begin
      uncorr_count <= '0;
    end else if (write_uncorr) begin
      uncorr_count <= reg_wdata[15:0];
    end else if (line_uncorrectable && (uncorr_count != 16'hFFFF)) begin
      uncorr_count <= uncorr_count + 16'd1;
    end
  end

  always_ff @(posedge addr_err_clk) begin
    if (rst) begin
      addr_err_count <= '0;
    end else if (write_addr_err) begin
      addr_err_count <= reg_wdata[15:0];
    end else if (line_address_error && (addr_err_count != 16'hFFFF)) begin
      addr_err_count <= addr_err_count + 16'd1;
    end
  end

  // ==========================================================================
  // Line log
  // ==========================================================================

  logic        log_valid;
  logic [1:0]  log_class;
  logic [3:0]  log_device;
  logic [7:0]  log_cw_mask;
  logic [7:0]  log_tag;
  logic        log_merge;
  logic [31:0] log_address;
  logic        log_capture;
  logic        log_enable;
  logic        log_clk;

  assign log_capture = line_logged && !log_valid && !write_log_status;
  assign log_enable  = rst || log_capture || write_log_status;

  ecc_clock_gate u_log_gate (
    .clk       (clk),
    .enable    (log_enable),
    .scan_en   (scan_en),
    .gated_clk (log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (rst) begin
      log_valid   <= 1'b0;
      log_class   <= '0;
      log_device  <= '0;
      log_cw_mask <= '0;
      log_tag     <= '0;
      log_merge   <= 1'b0;
      log_address <= '0;
    end else if (write_log_status) begin
      log_valid   <= 1'b0;
    end else if (log_capture) begin
      log_valid   <= 1'b1;
      log_class   <= line_class;
      log_device  <= (line_class == 2'd1) ? line_device : 4'd0;
      log_cw_mask <= line_cw_mask;
      log_tag     <= line_tag;
      log_merge   <= line_merge;
      log_address <= line_address;
    end
  end

  // Last overrun and collision
  logic [7:0] last_overrun_tag;
  logic [5:0] last_collision_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_overrun_tag <= '0;
    end else if (overrun) begin
      last_overrun_tag <= overrun_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_collision_slot <= '0;
    end else if (collision) begin
      last_collision_slot <= collision_slot;
    end
  end

  // ==========================================================================
  // Event pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events[0] <= threshold_event;
      events[1] <= line_uncorrectable;
      events[2] <= line_address_error;
      events[3] <= overrun;
      events[4] <= collision;
      events[5] <= dfi_protocol;
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (word)
      WORD_THRESHOLD_HIT:  read_data[9:0]  = threshold_hit;
      WORD_UNCORR_COUNT:   read_data[15:0] = uncorr_count;
      WORD_ADDR_ERR_COUNT: read_data[15:0] = addr_err_count;
      WORD_LOG_STATUS:     read_data[24:0] = {log_merge, log_tag, log_cw_mask, 1'b0, log_device, log_class, log_valid};
      WORD_LOG_ADDRESS:    read_data       = log_address;
      WORD_OVERRUN_TAG:    read_data[7:0]  = last_overrun_tag;
      WORD_COLLISION_SLOT: read_data[5:0]  = last_collision_slot;
      default: begin
        if ((word[5:4] == 2'b01) && (word[3:0] < 4'd10)) begin
          read_data[15:0] = dev_count[word[3:0]];
        end
      end
    endcase
  end

  // The read data is registered here because subchannel B lies across the
  // macro columns from the register block; the block samples it a cycle later.
  logic read_clk;

  ecc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (reg_read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= read_data;
  end

endmodule
