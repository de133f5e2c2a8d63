--- a/tb/buddleia_ecc_tb.sv
+++ b/tb/buddleia_ecc_tb.sv
@@ -3548,6 +3548,332 @@
     check_irq();
   endtask
 
+  // --------------------------------------------------------------------------
+  // log: clearing writes that meet a line, overflow, resets around the log
+  // --------------------------------------------------------------------------
+  // A read of class 1 (one lane), 2 (uncorrectable) or 3 (misdirected)
+  function automatic int queue_log_line(input int s, input int line_class, input int not_before);
+    logic [31:0] address;
+    command_t    command;
+    address = random32();
+    command = new_command(s, OP_READ, address);
+    case (line_class)
+      1:       stimulus_flip[command.id] = lane_error(random_below(8), random_below(10), random_nonzero());
+      2:       stimulus_flip[command.id] = uncorrectable_pattern(s, address);
+      default: command.source = address ^ (32'h1 << random_below(32));
+    endcase
+    command.not_before = not_before;
+    enqueue(s, command);
+    return command.id;
+  endfunction
+
+  function automatic void expect_class(input int id, input int line_class);
+    if (lines[id].result.line_class != 2'(line_class))
+      fail($sformatf("testbench: line of tag %0d decodes as class %0d, class %0d intended", lines[id].command.tag,
+                     lines[id].result.line_class, line_class));
+  endfunction
+
+  function automatic logic [11:0] log_status(input int s);
+    return (s == 0) ? 12'h120 : 12'h220;
+  endfunction
+
+  // Race bookkeeping: offsets of half 0 from the request that each mode
+  // reached, the offsets at which lines came before and after their write,
+  // whether each log holds a line, and the line that the next value of
+  // LOG_STATUS must show
+  bit          race_reached     [2][4][int];
+  int          race_last_before [2];
+  int          race_first_after [2];
+  bit          race_holding     [2];
+  int          race_pending     [2];
+  int          race_offset      [2];
+  logic [31:0] race_returned    [2];
+  int          race_lines;
+  int          race_before;
+  int          race_writes;
+  int          race_held;
+  int          race_cycle_base;
+
+  // Core cycle that counts an event at a time (ns) between two falls of
+  // clk_core, which fall 0.01 ns after whole periods
+  function automatic int core_cycle_at(input realtime at);
+    longint at_ps;
+    longint period_ps;
+    at_ps     = longint'(at * 1000.0);
+    period_ps = longint'(period_ns * 1000.0);
+    return race_cycle_base + int'((at_ps - 10) / period_ps);
+  endfunction
+
+  function automatic void race_follow(input int s, input logic [31:0] value);
+    if (race_pending[s] < 0)
+      return;
+    if (value[0] !== 1'b1 || value[23:16] !== lines[race_pending[s]].command.tag)
+      fail($sformatf({"line of tag %0d lost: half 0 in cycle %0d of the LOG_STATUS write of %s, which returned ",
+                      "%08h, and LOG_STATUS %08h after it"}, lines[race_pending[s]].command.tag, race_offset[s],
+                     subchannel_name(s), race_returned[s], value));
+    race_pending[s] = -1;
+  endfunction
+
+  // One write to LOG_STATUS against one line of class 1 to 3, whose half 0
+  // reaches the DFI target cycles after the request rises. The request rises
+  // two clk_reg periods after the first edge here, and half 0 reaches the DFI
+  // 16 cycles after its descriptor. Mode 3 sets overflow before the write, and
+  // the others leave it clear.
+  task automatic log_race(input int s, input int mode, input int target);
+    int          racer;
+    int          request;
+    int          offset;
+    int          window;
+    int          line_class;
+    bit          held;
+    bit          overflowed;
+    bit          shown_before;
+    logic [31:0] returned;
+    logic [31:0] after;
+    held       = race_holding[s];
+    overflowed = (mode == 3);
+    if (overflowed)
+      void'(queue_log_line(s, 1 + random_below(3), 0));
+
+    @(negedge clk_reg);
+    request    = core_cycle_at($realtime + 2.0 * reg_period_ns);
+    line_class = 1 + race_writes % 3;
+    racer      = queue_log_line(s, line_class, request + target - 16);
+    @(negedge clk_reg);
+    register_request(1, log_status(s), random32(), returned);
+    race_follow(s, returned);
+    offset = lines[racer].arrival_cycle - reg_request_cycle;
+    window = reg_ack_cycle - reg_request_cycle;
+    expect_class(racer, line_class);
+    if (held && returned[0] !== 1'b1)
+      fail($sformatf("LOG_STATUS write of %s returned %08h with a line held", subchannel_name(s), returned));
+
+    // A line that did not show in the value that its write returned must be the
+    // logged line in the next value of LOG_STATUS. With overflow set before the
+    // write, only a read tells where the line went.
+    if (held)
+      shown_before = (returned[25] === 1'b1);
+    else
+      shown_before = (returned[0] === 1'b1 && returned[23:16] === lines[racer].command.tag);
+    race_pending[s]  = shown_before ? -1 : racer;
+    race_offset[s]   = offset;
+    race_returned[s] = returned;
+    race_holding[s]  = !shown_before;
+    if (overflowed) begin
+      register_read(log_status(s), after);
+      race_pending[s] = -1;
+      race_holding[s] = (after[0] === 1'b1);
+      shown_before    = !race_holding[s];
+    end else if (shown_before && offset > race_last_before[s])
+      race_last_before[s] = offset;
+    else if (!shown_before && offset < race_first_after[s])
+      race_first_after[s] = offset;
+
+    race_writes++;
+    if (held)
+      race_held++;
+    if (offset >= 0 && offset <= 59)
+      race_reached[s][mode][offset] = 1;
+    if (offset >= 0 && offset <= window) begin
+      race_lines++;
+      if (shown_before)
+        race_before++;
+    end
+  endtask
+
+  // Modes 0 and 2 find the log empty, and modes 1 and 3 find a line held. Each
+  // write aims at the first offset from low to high that the mode of the log
+  // as it stands has not reached. The log holds a line after a write exactly
+  // when the line came after it. A request in the instant of a clk_core fall
+  // can miss its offset, and the write is then repeated.
+  task automatic race_sweep(input int s, input int pass, input int low, input int high);
+    int          mode;
+    int          target;
+    int          last_target [4];
+    int          tries       [4];
+    logic [31:0] value;
+    for (int m = 0; m < 4; m++) begin
+      last_target[m] = -1;
+      tries[m]       = 0;
+    end
+    for (int write = 0; write < 400; write++) begin
+      mode   = 2 * pass + race_holding[s];
+      target = low;
+      while (target <= high && race_reached[s][mode].exists(target))
+        target++;
+      if (target > high) begin
+        target = low;
+        while (target <= high && race_reached[s][mode ^ 1].exists(target))
+          target++;
+        if (target > high)
+          break;
+        if (race_holding[s]) begin
+          register_request(1, log_status(s), random32(), value);
+          race_follow(s, value);
+          race_holding[s] = 0;
+        end else begin
+          void'(queue_log_line(s, 1 + random_below(3), 0));
+          wait_idle();
+          race_holding[s] = 1;
+        end
+        continue;
+      end
+      tries[mode]       = (target == last_target[mode]) ? tries[mode] + 1 : 0;
+      last_target[mode] = target;
+      if (tries[mode] >= 3)
+        race_reached[s][mode][target] = 0;
+      else
+        log_race(s, mode, target);
+    end
+    for (int m = 2 * pass; m < 2 * pass + 2; m++)
+      for (target = low; target <= high; target++)
+        if (!race_reached[s][m].exists(target) || !race_reached[s][m][target])
+          fail($sformatf("testbench: no line of %s reached the DFI in cycle %0d of a write in mode %0d",
+                         subchannel_name(s), target, m));
+  endtask
+
+  task automatic test_log();
+    int          first;
+    int          second;
+    int          low;
+    int          high;
+    logic [11:0] status;
+    logic [31:0] value;
+    logic [31:0] returned;
+    start_run();
+    register_write(12'h008, 32'h0000_3F3F);
+
+    // A second pass steps the lines again over the cycles around the change
+    // from before to after the write, with overflow set when a line is held.
+    phase("writes to LOG_STATUS that meet a line, from request to acknowledge");
+    race_lines  = 0;
+    race_before = 0;
+    race_writes = 0;
+    race_held   = 0;
+    @(posedge clk_core);
+    #(period_ns / 4.0);
+    race_cycle_base = 0;
+    race_cycle_base = cycle - core_cycle_at($realtime);
+    for (int s = 0; s < 2; s++) begin
+      register_write(log_status(s), random32());
+      race_holding[s]     = 0;
+      race_pending[s]     = -1;
+      race_last_before[s] = -1;
+      race_first_after[s] = 60;
+      race_sweep(s, 0, 0, 59);
+      low  = ((race_first_after[s] < race_last_before[s]) ? race_first_after[s] : race_last_before[s]) - 2;
+      high = ((race_first_after[s] > race_last_before[s]) ? race_first_after[s] : race_last_before[s]) + 2;
+      race_sweep(s, 1, (low < 0) ? 0 : low, (high > 59) ? 59 : high);
+      register_read(log_status(s), value);
+      race_follow(s, value);
+    end
+    wait_idle();
+    $display("%0d writes to LOG_STATUS, %0d of them with a line held, met %0d lines (%0d of them before the write)",
+             race_writes, race_held, race_lines, race_before);
+    $display("FIGURE log_race_lines %0d", race_lines);
+    check_all_registers();
+
+    phase("overflow set by a second line of each class, and cleared with valid");
+    clear_logs();
+    for (int s = 0; s < 2; s++) begin
+      status = log_status(s);
+      for (int line_class = 1; line_class <= 3; line_class++) begin
+        first = queue_log_line(s, 1 + (line_class + s) % 3, 0);
+        void'(queue_read(s, random32(), '0));
+        wait_idle();
+        expect_class(first, 1 + (line_class + s) % 3);
+        register_read(status, value);
+        if (value[0] !== 1'b1 || value[25] !== 1'b0)
+          fail($sformatf("LOG_STATUS of %s reads %08h after one line and a clean one", subchannel_name(s), value));
+        second = queue_log_line(s, line_class, 0);
+        if (line_class == 3)
+          void'(queue_log_line(s, 1, 0));
+        wait_idle();
+        expect_class(second, line_class);
+        register_read(status, value);
+        if (value[0] !== 1'b1 || value[25] !== 1'b1 || value[23:16] !== lines[first].command.tag)
+          fail($sformatf("LOG_STATUS of %s reads %08h after a second line of class %0d", subchannel_name(s), value,
+                         line_class));
+        check_register(status + 12'h004);
+        check_register(log_status(1 - s));
+        register_request(1, status, random32(), returned);
+        if (returned[25] !== 1'b1)
+          fail($sformatf("write of LOG_STATUS of %s returned %08h, with overflow 0", subchannel_name(s), returned));
+        register_read(status, value);
+        if (value[0] !== 1'b0 || value[25] !== 1'b0)
+          fail($sformatf("LOG_STATUS of %s reads %08h after a write", subchannel_name(s), value));
+      end
+    end
+    check_all_registers();
+    phase("core reset alone in mid-traffic, LOG_STATUS written right after it");
+    for (int s = 0; s < 2; s++) begin
+      void'(queue_log_line(s, 2, 0));
+      void'(queue_log_line(s, 3, 0));
+    end
+    wait_idle();
+    check_register(12'h120);
+    check_register(12'h220);
+    queue_mixed(0, 120);
+    queue_mixed(1, 120);
+    wait_cycles(100);
+    assert_core_reset(0.37);
+    wait_cycles(12);
+    queue_mixed(0, 80);
+    queue_mixed(1, 80);
+    fork
+      release_core_reset();
+      begin
+        @(posedge clk_core);
+        register_request(1, 12'h120, random32(), returned);
+      end
+    join
+    check_register(12'h120);
+    check_register(12'h224);
+    check_register(12'h220);
+    check_register(12'h124);
+    wait_blackout();
+    wait_idle();
+    check_all_registers();
+
+    phase("register reset alone in mid-traffic, LOG_STATUS written right after it");
+    for (int s = 0; s < 2; s++) begin
+      void'(queue_log_line(s, 1, 0));
+      void'(queue_log_line(s, 2, 0));
+    end
+    wait_idle();
+    register_write(12'h220, random32());
+
+    // B logs and overflows while the register port is in reset.
+    queue_mixed(0, 200);
+    queue_mixed(1, 200);
+    for (int i = 0; i < 40; i++)
+      void'(queue_log_line(1, 1 + i % 3, 0));
+    wait_cycles(60);
+    @(negedge clk_reg);
+    #1.7;
+    rst_reg_n = 1'b0;
+    // A write of A's LOG_STATUS raised in the reset never reaches the core.
+    repeat (5) @(negedge clk_reg);
+    reg_write = 1'b1;
+    reg_addr  = 12'h120;
+    reg_wdata = random32();
+    reg_req   = 1'b1;
+    repeat (4) @(negedge clk_reg);
+    reg_req = 1'b0;
+    repeat (3) @(negedge clk_reg);
+    #2.3;
+    rst_reg_n = 1'b1;
+    register_request(1, 12'h220, random32(), returned);
+    check_register(12'h224);
+    check_register(12'h220);
+    check_register(12'h120);
+    check_register(12'h124);
+    register_write(12'h120, random32());
+    check_register(12'h120);
+    wait_idle();
+    check_all_registers();
+  endtask
+
   // Each test runs in a process of its own, which keeps the simulator's build small.
   bit test_started  = 1'b0;
   bit test_finished = 1'b0;
@@ -3616,6 +3942,14 @@
     end
   end
 
+  initial begin : run_log
+    wait (test_started);
+    if (test_name == "log") begin
+      test_log();
+      test_finished = 1;
+    end
+  end
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -3769,7 +4103,7 @@
     $display("run %s: seed %0d, %0d decode lanes, clk_core %0.3f ns", test_name, seed, lanes, period_ns);
     self_check();
     case (test_name)
-      "workload", "errors", "merges", "stalls", "resets", "registers", "vectors", "mixed":
+      "workload", "errors", "merges", "stalls", "resets", "registers", "vectors", "mixed", "log":
         test_started = 1;
       default: begin
         fail($sformatf("unknown test %s", test_name));
