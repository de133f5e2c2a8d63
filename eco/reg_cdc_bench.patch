--- a/tb/buddleia_ecc_tb.sv
+++ b/tb/buddleia_ecc_tb.sv
@@ -3874,6 +3874,143 @@
     check_all_registers();
   endtask
 
+  // --------------------------------------------------------------------------
+  // reset_wait: register reset while a write waits out a core reset
+  // --------------------------------------------------------------------------
+  // The host raises a write of THRESHOLD of A during a core reset and holds it.
+  // Its register reset falls delay_ns after rst_core_n rises, or before that for
+  // a negative delay, and the host drops the request and changes every other
+  // register port input with it.
+  task automatic drop_register_port();
+    rst_reg_n = 1'b0;
+    reg_req   = 1'b0;
+    reg_write = 1'(random32());
+    reg_addr  = 12'(random32());
+    reg_wdata = random32();
+  endtask
+
+  task automatic raise_register_reset(input int low_cycles);
+    repeat (low_cycles) @(posedge clk_reg);
+    #(reg_period_ns * 0.35);
+    rst_reg_n = 1'b1;
+  endtask
+
+  // A core reset of five or six core cycles, between two clk_reg edges
+  task automatic short_core_reset();
+    @(posedge clk_reg);
+    #2.0;
+    assert_core_reset(0.4);
+    wait_cycles(4);
+    release_core_reset();
+  endtask
+
+  task automatic reset_wait_case(input real delay_ns, input int low_cycles, input logic [31:0] value,
+                                 input bit short_meet = 1'b0);
+    assert_core_reset(0.4);
+    wait_cycles(8);
+    @(negedge clk_reg);
+    reg_write = 1'b1;
+    reg_addr  = 12'h110;
+    reg_wdata = value;
+    reg_req   = 1'b1;
+    wait_cycles(82);
+    if (delay_ns < 0.0) begin
+      drop_register_port();
+      fork
+        begin
+          #(-delay_ns);
+          release_core_reset();
+        end
+        raise_register_reset(low_cycles);
+      join
+    end else if (short_meet) begin
+      release_core_reset();
+      #(delay_ns);
+      drop_register_port();
+      fork
+        short_core_reset();
+        raise_register_reset(low_cycles);
+      join
+    end else begin
+      release_core_reset();
+      #(delay_ns);
+      drop_register_port();
+      raise_register_reset(low_cycles);
+    end
+    if (delay_ns >= 0.0 && !short_meet)
+      model_register_write(12'h110, value);
+    wait_blackout();
+    repeat (4) @(posedge clk_reg);
+    check_all_registers();
+  endtask
+
+  // The host raises a write of THRESHOLD of A and drops it with a register
+  // reset delay_ns later, turning the port to a write of another value to
+  // THRESHOLD of A or of B. The write may be lost or served, but only as the
+  // host raised it.
+  task automatic early_drop_case(input real delay_ns, input bit core_waiting, input bit other_target,
+                                 input logic [31:0] value);
+    logic [31:0] read_value;
+    core_reset(20, 0.4);
+    if (!core_waiting)
+      wait_blackout();
+    @(negedge clk_reg);
+    reg_write = 1'b1;
+    reg_addr  = 12'h110;
+    reg_wdata = value;
+    reg_req   = 1'b1;
+    #(delay_ns);
+    rst_reg_n = 1'b0;
+    reg_req   = 1'b0;
+    reg_addr  = other_target ? 12'h210 : 12'h110;
+    reg_wdata = ~value;
+    raise_register_reset(4);
+    wait_blackout();
+    repeat (4) @(posedge clk_reg);
+    register_read(12'h110, read_value);
+    if (read_value === {16'h0, value[15:0]})
+      model_register_write(12'h110, value);
+    else if (read_value !== 32'h0)
+      fail($sformatf("THRESHOLD of A reads %08h after a write of %08h dropped %0.2f ns after its request",
+                     read_value, value, delay_ns));
+    check_register(12'h210);
+  endtask
+
+  task automatic test_reset_wait();
+    real delay_ns;
+    start_run();
+    cycle_limit = cycle + 200000;
+
+    // One case every half clk_reg period, from the release of the core reset
+    // through the core's 63-cycle wait and three periods past it
+    phase("register reset during the wait after a core reset, write served");
+    for (int step = 0; step < 19; step++) begin
+      delay_ns = 0.4 + real'(step) * reg_period_ns / 2.0;
+      reset_wait_case(delay_ns, 4 + step % 3, random32() | 32'h1);
+    end
+
+    // A register reset that meets the core reset withdraws the request.
+    phase("register reset during the core reset, request withdrawn");
+    reset_wait_case(-85.0, 4, random32() | 32'h1);
+    reset_wait_case(-45.0, 6, random32() | 32'h1);
+
+    // A short core reset between two clk_reg edges, in the register reset
+    phase("short core reset in the register reset, request withdrawn");
+    reset_wait_case(3.3, 5, random32() | 32'h1, 1'b1);
+    reset_wait_case(21.7, 6, random32() | 32'h1, 1'b1);
+
+    // The register reset falls 0.5 to 39.25 ns after the request rises, with
+    // the core settled and with it in its wait after a short core reset.
+    phase("request dropped with a register reset, served only as raised");
+    for (int step = 0; step < 32; step++)
+      for (int waiting = 0; waiting < 2; waiting++)
+        early_drop_case(0.5 + 1.25 * real'(step), waiting[0], step[0], random32() | 32'h1);
+
+    phase("access after the sweep");
+    register_write(12'h110, 32'h0000_00A5);
+    check_all_registers();
+  endtask
+
   // Each test runs in a process of its own, which keeps the simulator's build small.
   bit test_started  = 1'b0;
   bit test_finished = 1'b0;
@@ -3942,6 +4079,14 @@
     end
   end
 
+  initial begin : run_reset_wait
+    wait (test_started);
+    if (test_name == "reset_wait") begin
+      test_reset_wait();
+      test_finished = 1;
+    end
+  end
+
   initial begin : run_log
     wait (test_started);
     if (test_name == "log") begin
@@ -4103,7 +4248,8 @@
     $display("run %s: seed %0d, %0d decode lanes, clk_core %0.3f ns", test_name, seed, lanes, period_ns);
     self_check();
     case (test_name)
-      "workload", "errors", "merges", "stalls", "resets", "registers", "vectors", "mixed", "log":
+      "workload", "errors", "merges", "stalls", "resets", "registers", "vectors", "mixed", "log",
+      "reset_wait":
         test_started = 1;
       default: begin
         fail($sformatf("unknown test %s", test_name));
