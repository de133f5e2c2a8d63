--- a/rtl/buddleia_ecc.sv
+++ b/rtl/buddleia_ecc.sv
@@ -117,6 +117,8 @@
     .rst_reg      (rst_reg),
     .clk_core     (clk_core),
     .rst_core     (rst_core),
+    .rst_reg_n    (rst_reg_n),
+    .rst_core_n   (rst_core_n),
     .scan_en      (scan_en),
     .reg_req      (reg_req),
     .reg_write    (reg_write),
--- a/rtl/ecc_reg_cdc.sv
+++ b/rtl/ecc_reg_cdc.sv
@@ -7,6 +7,8 @@
   input  logic        rst_reg,
   input  logic        clk_core,
   input  logic        rst_core,
+  input  logic        rst_reg_n,
+  input  logic        rst_core_n,
   input  logic        scan_en,
   input  logic        reg_req,
   input  logic        reg_write,
@@ -36,6 +38,10 @@
   logic        ack_core;
   logic        core_ack_synced;
   logic        ack_seen;
+  logic        ack_unwanted;
+  logic        reset_pins_n;
+  logic [1:0]  resets_apart;
+  logic        withdraw;
   logic [31:0] core_rdata;
 
   // Port inputs
@@ -43,15 +49,37 @@
     if (rst_reg) begin
       host_req      <= 1'b0;
       host_req_held <= 1'b0;
-      host_write    <= 1'b0;
-      host_addr     <= '0;
-      host_wdata    <= '0;
     end else begin
       host_req      <= reg_req;
       host_req_held <= host_req;
-      host_write    <= reg_write;
-      host_addr     <= reg_addr;
-      host_wdata    <= reg_wdata;
+    end
+  end
+
+  // The core samples address, direction and data without a synchronizer, so
+  // they hold from the request to the core until the edge after it falls,
+  // through a register reset too. They load only while reg_req is high, so
+  // a request passed to the core carries the inputs of its own last sample
+  // even when the host drops it with a register reset.
+  logic host_clk;
+
+  ecc_clock_gate u_host_gate (
+    .clk       (clk_reg),
+    .enable    (!core_req && (rst_reg || reg_req)),
+    .scan_en   (scan_en),
+    .gated_clk (host_clk)
+  );
+
+  always_ff @(posedge host_clk) begin
+    if (!core_req) begin
+      if (rst_reg) begin
+        host_write <= 1'b0;
+        host_addr  <= '0;
+        host_wdata <= '0;
+      end else if (reg_req) begin
+        host_write <= reg_write;
+        host_addr  <= reg_addr;
+        host_wdata <= reg_wdata;
+      end
     end
   end
 
@@ -64,23 +92,47 @@
 
   assign ack_seen = core_req && core_ack_synced;
 
+  // Both reset pins low at once, however briefly, as clk_reg sees it: from
+  // the next edge until two edges after either pin rises
+  assign reset_pins_n = rst_reg_n | rst_core_n;
+
+  always_ff @(posedge clk_reg or negedge reset_pins_n) begin
+    if (!reset_pins_n) begin
+      resets_apart <= 2'b00;
+    end else begin
+      resets_apart <= {resets_apart[0], 1'b1};
+    end
+  end
+
+  // A register reset leaves a request with the core, which serves it and
+  // acknowledges it as usual. Only a register reset that meets a core reset
+  // withdraws it, which also clears the power-up state.
+  assign withdraw = !resets_apart[1];
+
   // A request must be seen in two successive samples before it goes to the
   // core. The register reset reaches this logic two clk_reg edges after
   // rst_reg_n falls, so a request raised during that delay never leaves.
   always_ff @(posedge clk_reg) begin
-    if (rst_reg) begin
-      core_req <= 1'b0;
-    end else if (ack_seen) begin
+    if (withdraw || ack_seen) begin
       core_req <= 1'b0;
-    end else if (!core_req && !reg_ack && host_req && host_req_held && !core_ack_synced) begin
+    end else if (!rst_reg && !core_req && !reg_ack && host_req && host_req_held && !core_ack_synced) begin
       core_req <= 1'b1;
     end
   end
 
+  // A request that outlived a register reset gets no reg_ack.
+  always_ff @(posedge clk_reg) begin
+    if (!core_req) begin
+      ack_unwanted <= 1'b0;
+    end else if (rst_reg) begin
+      ack_unwanted <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk_reg) begin
     if (rst_reg) begin
       reg_ack <= 1'b0;
-    end else if (ack_seen) begin
+    end else if (ack_seen && !ack_unwanted) begin
       reg_ack <= 1'b1;
     end else if (!host_req) begin
       reg_ack <= 1'b0;
@@ -92,7 +144,7 @@
 
   ecc_clock_gate u_rdata_gate (
     .clk       (clk_reg),
-    .enable    (rst_reg || ack_seen),
+    .enable    (rst_reg || (ack_seen && !ack_unwanted)),
     .scan_en   (scan_en),
     .gated_clk (rdata_clk)
   );
@@ -100,7 +152,7 @@
   always_ff @(posedge rdata_clk) begin
     if (rst_reg) begin
       reg_rdata <= '0;
-    end else if (ack_seen) begin
+    end else if (ack_seen && !ack_unwanted) begin
       reg_rdata <= core_rdata;
     end
   end
