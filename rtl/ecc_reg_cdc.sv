// ============================================================================
// ecc_reg_cdc.sv   register port handshake between clk_reg and clk_core
// ============================================================================

module ecc_reg_cdc (
  input  logic        clk_reg,
  input  logic        rst_reg,
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  output logic        access,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        irq
);

  // ==========================================================================
  // clk_reg side
  // ==========================================================================

  logic        host_req;
  logic        host_req_held;
  logic        host_write;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;
  logic        core_req;
  logic        ack_core;
  logic        core_ack_synced;
  logic        ack_seen;
  logic [31:0] core_rdata;

  // Port inputs
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      host_req      <= 1'b0;
      host_req_held <= 1'b0;
      host_write    <= 1'b0;
      host_addr     <= '0;
      host_wdata    <= '0;
    end else begin
      host_req      <= reg_req;
      host_req_held <= host_req;
      host_write    <= reg_write;
      host_addr     <= reg_addr;
      host_wdata    <= reg_wdata;
    end
  end

  ecc_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk_reg),
    .rst (rst_reg),
    .d   (ack_core),
    .q   (core_ack_synced)
  );

  assign ack_seen = core_req && core_ack_synced;

  // A request must be seen in two successive samples before it goes to the
  // core. The register reset reaches this logic two clk_reg edges after
  // rst_reg_n falls, so a request raised during that delay never leaves.
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      core_req <= 1'b0;
    end else if (ack_seen) begin
      core_req <= 1'b0;
    end else if (!core_req && !reg_ack && host_req && host_req_held && !core_ack_synced) begin
      core_req <= 1'b1;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      reg_ack <= 1'b0;
    end else if (ack_seen) begin
      reg_ack <= 1'b1;
    end else if (!host_req) begin
      reg_ack <= 1'b0;
    end
  end

  // Read data capture
  logic rdata_clk;

  ecc_clock_gate u_rdata_gate (
    .clk       (clk_reg),
    .enable    (rst_reg || ack_seen),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst_reg) begin
      reg_rdata <= '0;
    end else if (ack_seen) begin
      reg_rdata <= core_rdata;
    end
  end

  // Interrupt
  ecc_sync #(.WIDTH(1)) u_irq_sync (
    .clk (clk_reg),
    .rst (rst_reg),
    .d   (irq),
    .q   (reg_irq)
  );

  // ==========================================================================
  // clk_core side
  // ==========================================================================

  logic       core_req_synced;
  logic       core_req_seen;
  logic [5:0] settle_count;
  logic       settled;
  logic       start;
  logic       done;

  ecc_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (core_req),
    .q   (core_req_synced)
  );

  // Requests wait 63 core cycles after a core reset. An acknowledge cut short
  // by the reset can still reach clk_reg up to two clk_reg periods later, and
  // the request is withdrawn then, so the hold register never changes while
  // clk_reg captures it and an acknowledged request is not served again.
  assign settled = &settle_count;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  // Request edge
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_req_seen <= 1'b0;
    end else begin
      core_req_seen <= core_req_synced && settled;
    end
  end

  assign start = core_req_synced && !core_req_seen && settled;

  // Address and data are stable from the registered request on, so they are
  // sampled here without synchronizers once the request edge is seen.
  logic request_clk;

  ecc_clock_gate u_request_gate (
    .clk       (clk_core),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (start) begin
      access_write <= host_write;
      access_addr  <= host_addr;
      access_wdata <= host_wdata;
    end
  end

  // Access, then read data two cycles later
  logic access_late;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      access      <= 1'b0;
      access_late <= 1'b0;
      done        <= 1'b0;
    end else begin
      access      <= start;
      access_late <= access;
      done        <= access_late;
    end
  end

  logic hold_clk;

  ecc_clock_gate u_hold_gate (
    .clk       (clk_core),
    .enable    (done),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (done) begin
      core_rdata <= access_rdata;
    end
  end

  // The acknowledge is raised only while the request is still present, so a
  // request withdrawn by a register reset gets no late acknowledge.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      ack_core <= 1'b0;
    end else begin
      ack_core <= (done || ack_core) && core_req_synced;
    end
  end

endmodule
