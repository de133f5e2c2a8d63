--- a/rtl/ecc_error_log.sv
+++ b/rtl/ecc_error_log.sv
@@ -204,12 +204,15 @@
   logic [7:0]  log_tag;
   logic        log_merge;
   logic [31:0] log_address;
+  logic        log_overflow;
   logic        log_capture;
   logic        log_enable;
   logic        log_clk;
 
-  assign log_capture = line_logged && !log_valid && !write_log_status;
-  assign log_enable  = rst || log_capture || write_log_status;
+  // A line that meets a write to LOG_STATUS is logged, so a clear never
+  // loses a line. One that finds the log full only sets overflow.
+  assign log_capture = line_logged && (!log_valid || write_log_status);
+  assign log_enable  = rst || line_logged || write_log_status;
 
   ecc_clock_gate u_log_gate (
     .clk       (clk),
@@ -220,23 +223,28 @@
 
   always_ff @(posedge log_clk) begin
     if (rst) begin
-      log_valid   <= 1'b0;
-      log_class   <= '0;
-      log_device  <= '0;
-      log_cw_mask <= '0;
-      log_tag     <= '0;
-      log_merge   <= 1'b0;
-      log_address <= '0;
-    end else if (write_log_status) begin
-      log_valid   <= 1'b0;
+      log_valid    <= 1'b0;
+      log_class    <= '0;
+      log_device   <= '0;
+      log_cw_mask  <= '0;
+      log_tag      <= '0;
+      log_merge    <= 1'b0;
+      log_address  <= '0;
+      log_overflow <= 1'b0;
     end else if (log_capture) begin
-      log_valid   <= 1'b1;
-      log_class   <= line_class;
-      log_device  <= (line_class == 2'd1) ? line_device : 4'd0;
-      log_cw_mask <= line_cw_mask;
-      log_tag     <= line_tag;
-      log_merge   <= line_merge;
-      log_address <= line_address;
+      log_valid    <= 1'b1;
+      log_class    <= line_class;
+      log_device   <= (line_class == 2'd1) ? line_device : 4'd0;
+      log_cw_mask  <= line_cw_mask;
+      log_tag      <= line_tag;
+      log_merge    <= line_merge;
+      log_address  <= line_address;
+      log_overflow <= 1'b0;
+    end else if (write_log_status) begin
+      log_valid    <= 1'b0;
+      log_overflow <= 1'b0;
+    end else if (line_logged) begin
+      log_overflow <= 1'b1;
     end
   end
 
@@ -289,7 +297,7 @@
       WORD_THRESHOLD_HIT:  read_data[9:0]  = threshold_hit;
       WORD_UNCORR_COUNT:   read_data[15:0] = uncorr_count;
       WORD_ADDR_ERR_COUNT: read_data[15:0] = addr_err_count;
-      WORD_LOG_STATUS:     read_data[24:0] = {log_merge, log_tag, log_cw_mask, 1'b0, log_device, log_class, log_valid};
+      WORD_LOG_STATUS:     read_data[25:0] = {log_overflow, log_merge, log_tag, log_cw_mask, 1'b0, log_device, log_class, log_valid};
       WORD_LOG_ADDRESS:    read_data       = log_address;
       WORD_OVERRUN_TAG:    read_data[7:0]  = last_overrun_tag;
       WORD_COLLISION_SLOT: read_data[5:0]  = last_collision_slot;
