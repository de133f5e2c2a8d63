--- a/tb/buddleia_ecc_tb.sv
+++ b/tb/buddleia_ecc_tb.sv
@@ -264,16 +264,37 @@
   logic [15:0] model_dev_count     [2][10];
   logic [15:0] model_uncorr        [2];
   logic [15:0] model_addr_err      [2];
-  bit          model_log_valid     [2];
-  logic [1:0]  model_log_class     [2];
-  logic [3:0]  model_log_device    [2];
-  logic [7:0]  model_log_mask      [2];
-  logic [7:0]  model_log_tag       [2];
-  bit          model_log_merge     [2];
-  logic [31:0] model_log_address   [2];
   int          model_overrun_tags  [2][$];
   logic [5:0]  model_collision_slot [2];
 
+  // Error log
+  typedef struct packed {
+    logic        valid;
+    logic        overflow;
+    logic [1:0]  line_class;
+    logic [3:0]  device;
+    logic [7:0]  mask;
+    logic [7:0]  tag;
+    logic        merge;
+    logic [31:0] address;
+  } log_state_t;
+
+  // One outcome of the lines that met register accesses. The lines numbered
+  // below applied are in state, and an access has seen those below seen.
+  typedef struct packed {
+    log_state_t state;
+    int         applied;
+    int         seen;
+  } log_outcome_t;
+
+  // Lines of class 1 to 3 that can still reach the log on either side of an
+  // access, numbered from log_first, with the cycle of their half 0 on the DFI
+  log_outcome_t log_outcomes    [2][$];
+  log_state_t   log_lines       [2][$];
+  int           log_line_cycles [2][$];
+  int           log_first       [2];
+  bit           log_access_open;
+
   // ==========================================================================
   // Utilities
   // ==========================================================================
@@ -406,14 +427,12 @@
       model_threshold[s]      = '0;
       model_uncorr[s]         = '0;
       model_addr_err[s]       = '0;
-      model_log_valid[s]      = 0;
-      model_log_class[s]      = '0;
-      model_log_device[s]     = '0;
-      model_log_mask[s]       = '0;
-      model_log_tag[s]        = '0;
-      model_log_merge[s]      = 0;
-      model_log_address[s]    = '0;
       model_collision_slot[s] = '0;
+      log_outcomes[s].delete();
+      log_outcomes[s].push_back('0);
+      log_lines[s].delete();
+      log_line_cycles[s].delete();
+      log_first[s]            = 0;
       model_overrun_tags[s].delete();
       for (int d = 0; d < 10; d++)
         model_dev_count[s][d] = '0;
@@ -458,7 +477,7 @@
       8'h10:   model_threshold[s]     = data[15:0];
       8'h18:   model_uncorr[s]        = data[15:0];
       8'h1C:   model_addr_err[s]      = data[15:0];
-      8'h20:   model_log_valid[s]     = 0;
+      8'h20:   log_clear_now(s);
       default: begin
         if (offset >= 8'h40 && offset <= 8'h64)
           model_dev_count[s][(offset - 8'h40) / 4] = data[15:0];
@@ -509,21 +528,8 @@
       end
       8'h18: value = {16'b0, model_uncorr[s]};
       8'h1C: value = {16'b0, model_addr_err[s]};
-      8'h20: begin
-        value = {7'b0, model_log_merge[s], model_log_tag[s], model_log_mask[s], 1'b0, model_log_device[s],
-                 model_log_class[s], model_log_valid[s]};
-        if (!model_log_valid[s])
-          mask = 32'h0000_0001;
-        else begin
-          mask = 32'h01FF_FFFF;
-          if (model_log_class[s] != CLASS_CORRECTED)
-            mask[6:3] = 4'h0;
-        end
-      end
-      8'h24: begin
-        value = model_log_address[s];
-        mask  = model_log_valid[s] ? 32'hFFFF_FFFF : 32'h0;
-      end
+      8'h20, 8'h24: log_expected(log_state_at(s, log_outcomes[s][0], log_first[s] + log_lines[s].size()), offset,
+                                 value, mask);
       8'h28: begin
         value = '0;
         mask  = 32'h0000_00FF;
@@ -537,6 +543,234 @@
   endfunction
 
   // ==========================================================================
+  // Error log model
+  // ==========================================================================
+  function automatic bit log_register(input logic [11:0] address);
+    return (address[11:8] == 4'h1 || address[11:8] == 4'h2) && (address[7:2] == 6'h08 || address[7:2] == 6'h09);
+  endfunction
+
+  function automatic void log_expected(input log_state_t state, input logic [7:0] offset, output logic [31:0] value,
+                                       output logic [31:0] mask);
+    if (offset[7:2] == 6'h08) begin
+      value = {6'b0, state.overflow, state.merge, state.tag, state.mask, 1'b0, state.device, state.line_class,
+               state.valid};
+      if (!state.valid)
+        mask = 32'hFE00_0001;
+      else begin
+        mask = 32'hFFFF_FFFF;
+        if (state.line_class != CLASS_CORRECTED)
+          mask[6:3] = 4'h0;
+      end
+    end else begin
+      value = state.address;
+      mask  = state.valid ? 32'hFFFF_FFFF : 32'h0;
+    end
+  endfunction
+
+  function automatic bit log_matches(input log_state_t state, input logic [7:0] offset, input logic [31:0] value);
+    logic [31:0] expected;
+    logic [31:0] mask;
+    log_expected(state, offset, expected, mask);
+    return (value & mask) === (expected & mask);
+  endfunction
+
+  function automatic log_state_t log_line_reaches(input log_state_t state, input log_state_t line);
+    if (!state.valid)
+      return line;
+    state.overflow = 1'b1;
+    return state;
+  endfunction
+
+  function automatic log_state_t log_cleared(input log_state_t state);
+    state.valid    = 1'b0;
+    state.overflow = 1'b0;
+    return state;
+  endfunction
+
+  // State of an outcome once the lines numbered below position have reached the log
+  function automatic log_state_t log_state_at(input int s, input log_outcome_t outcome, input int position);
+    log_state_t state;
+    state = outcome.state;
+    for (int n = outcome.applied; n < position; n++)
+      state = log_line_reaches(state, log_lines[s][n - log_first[s]]);
+    return state;
+  endfunction
+
+  function automatic void log_add_outcome(input int s, input log_outcome_t outcome);
+    for (int i = 0; i < log_outcomes[s].size(); i++)
+      if (log_outcomes[s][i].state == outcome.state && log_outcomes[s][i].applied == outcome.applied) begin
+        if (outcome.seen < log_outcomes[s][i].seen)
+          log_outcomes[s][i].seen = outcome.seen;
+        return;
+      end
+    log_outcomes[s].push_back(outcome);
+  endfunction
+
+  // Lines that reached the log before cycle limit are applied to every outcome
+  // and dropped.
+  function automatic void log_settle(input int s, input int limit);
+    int           count;
+    log_outcome_t outcomes [$];
+    count = 0;
+    while (count < log_lines[s].size() && log_line_cycles[s][count] + read_latency + 4 < limit)
+      count++;
+    if (count == 0)
+      return;
+    outcomes = log_outcomes[s];
+    log_outcomes[s].delete();
+    for (int i = 0; i < outcomes.size(); i++) begin
+      if (outcomes[i].applied < log_first[s] + count) begin
+        outcomes[i].state   = log_state_at(s, outcomes[i], log_first[s] + count);
+        outcomes[i].applied = log_first[s] + count;
+      end
+      if (outcomes[i].seen < outcomes[i].applied)
+        outcomes[i].seen = outcomes[i].applied;
+      log_add_outcome(s, outcomes[i]);
+    end
+    repeat (count) begin
+      void'(log_lines[s].pop_front());
+      void'(log_line_cycles[s].pop_front());
+    end
+    log_first[s] += count;
+  endfunction
+
+  function automatic void log_line(input int s, input line_t line);
+    log_state_t entry;
+    entry.valid      = 1'b1;
+    entry.overflow   = 1'b0;
+    entry.line_class = line.result.line_class;
+    entry.device     = line.result.device;
+    entry.mask       = line.result.mask;
+    entry.tag        = line.command.tag;
+    entry.merge      = (line.command.op == OP_MERGE);
+    entry.address    = line.command.address;
+    log_lines[s].push_back(entry);
+    log_line_cycles[s].push_back(line.arrival_cycle);
+    if (!log_access_open)
+      log_settle(s, cycle);
+  endfunction
+
+  // The access that just ended lands after reg_req rose and at least two clk_reg
+  // periods before reg_ack rose, as in counter_race, and a line reaches the log
+  // at most read_latency + 4 cycles after its half 0. The access can see lines
+  // numbered below any position from first to last.
+  function automatic void log_window(input int s, output int first, output int last);
+    int settled;
+    settled = reg_ack_cycle - int'($floor(2.0 * reg_period_ns / period_ns)) + 2;
+    log_settle(s, reg_request_cycle);
+    first = log_first[s];
+    last  = log_first[s];
+    for (int i = 0; i < log_line_cycles[s].size(); i++)
+      if (log_line_cycles[s][i] < settled)
+        last = log_first[s] + i + 1;
+  endfunction
+
+  function automatic string log_choices(input int s, input logic [7:0] offset, input int first, input int last);
+    string       text;
+    logic [31:0] expected;
+    logic [31:0] mask;
+    int          low;
+    text = "";
+    for (int i = 0; i < log_outcomes[s].size(); i++) begin
+      low = first;
+      if (low < log_outcomes[s][i].seen)
+        low = log_outcomes[s][i].seen;
+      for (int position = low; position <= last; position++) begin
+        log_expected(log_state_at(s, log_outcomes[s][i], position), offset, expected, mask);
+        text = {text, $sformatf(" %08h/%08h", expected, mask)};
+      end
+    end
+    return text;
+  endfunction
+
+  // A read keeps the outcomes that give its value, each from the fewest lines seen.
+  function automatic void log_read(input logic [11:0] address, input logic [31:0] value);
+    int           s;
+    int           first;
+    int           last;
+    int           low;
+    log_outcome_t kept [$];
+    s = (address[11:8] == 4'h1) ? 0 : 1;
+    log_window(s, first, last);
+    for (int i = 0; i < log_outcomes[s].size(); i++) begin
+      low = first;
+      if (low < log_outcomes[s][i].seen)
+        low = log_outcomes[s][i].seen;
+      for (int position = low; position <= last; position++)
+        if (log_matches(log_state_at(s, log_outcomes[s][i], position), address[7:0], value)) begin
+          kept.push_back(log_outcomes[s][i]);
+          kept[kept.size() - 1].seen = position;
+          break;
+        end
+    end
+    if (kept.size() == 0) begin
+      fail($sformatf("register 0x%03h reads %08h, expected (value/compared bits)%s", address, value,
+                     log_choices(s, address[7:0], first, last)));
+      return;
+    end
+    log_outcomes[s] = kept;
+  endfunction
+
+  // A write to LOG_STATUS returns the state before it and clears valid and
+  // overflow. Lines from the write's cycle on are logged after it.
+  function automatic void log_write(input logic [11:0] address, input logic [31:0] value);
+    int           s;
+    int           first;
+    int           last;
+    int           low;
+    log_outcome_t outcomes [$];
+    log_outcome_t outcome;
+    log_state_t   state;
+    bit           found;
+    s = (address[11:8] == 4'h1) ? 0 : 1;
+    log_window(s, first, last);
+    outcomes = log_outcomes[s];
+    log_outcomes[s].delete();
+    found = 0;
+    for (int i = 0; i < outcomes.size(); i++) begin
+      low = first;
+      if (low < outcomes[i].seen)
+        low = outcomes[i].seen;
+      for (int position = low; position <= last; position++) begin
+        state = log_state_at(s, outcomes[i], position);
+        if (log_matches(state, 8'h20, value)) begin
+          outcome.state   = log_cleared(state);
+          outcome.applied = position;
+          outcome.seen    = position;
+          log_add_outcome(s, outcome);
+          found = 1;
+        end
+      end
+    end
+    if (found)
+      return;
+    log_outcomes[s] = outcomes;
+    fail($sformatf("write of 0x%03h returns %08h, expected (value/compared bits)%s", address, value,
+                   log_choices(s, 8'h20, first, last)));
+
+    // Every outcome is kept, so that later checks still judge the log.
+    log_outcomes[s].delete();
+    for (int i = 0; i < outcomes.size(); i++) begin
+      low = first;
+      if (low < outcomes[i].seen)
+        low = outcomes[i].seen;
+      for (int position = low; position <= last; position++) begin
+        outcome.state   = log_cleared(log_state_at(s, outcomes[i], position));
+        outcome.applied = position;
+        outcome.seen    = position;
+        log_add_outcome(s, outcome);
+      end
+    end
+  endfunction
+
+  // A write that the model places after every line it has seen
+  function automatic void log_clear_now(input int s);
+    log_settle(s, cycle + read_latency + 5);
+    for (int i = 0; i < log_outcomes[s].size(); i++)
+      log_outcomes[s][i].state = log_cleared(log_outcomes[s][i].state);
+  endfunction
+
+  // ==========================================================================
   // Line bookkeeping
   // ==========================================================================
   function automatic command_t new_command(input int s, input logic [1:0] op, input logic [31:0] address);
@@ -605,15 +839,8 @@
       default: begin
       end
     endcase
-    if (line_class != CLASS_CLEAN && !model_log_valid[s]) begin
-      model_log_valid[s]   = 1;
-      model_log_class[s]   = line_class;
-      model_log_device[s]  = device;
-      model_log_mask[s]    = line.result.mask;
-      model_log_tag[s]     = line.command.tag;
-      model_log_merge[s]   = (line.command.op == OP_MERGE);
-      model_log_address[s] = line.command.address;
-    end
+    if (line_class != CLASS_CLEAN)
+      log_line(s, line);
   endfunction
 
   // DFI write reservation: the first line to reserve a cycle keeps it.
@@ -1446,6 +1673,10 @@
         return;
       end
     end
+    if (log_register(address)) begin
+      log_read(address, value);
+      return;
+    end
     expected_register(address, expected, mask);
     if ((value & mask) !== (expected & mask))
       fail($sformatf("register 0x%03h reads %08h, expected %08h (compared bits %08h)", address, value, expected, mask));
@@ -1463,13 +1694,18 @@
       kind    = register_kinds.pop_front();
       address = register_addresses.pop_front();
       data    = register_data.pop_front();
+      log_access_open = 1;
       register_access(kind == 1, address, data, value);
-      if (kind == 1)
+      if (kind == 1 && log_register(address) && address[7:2] == 6'h08)
+        log_write(address, value);
+      else if (kind == 1)
         model_register_write(address, data);
       if (kind == 2) begin
         compare_register(address, value);
         count_registers++;
-      end
+      end else if (kind == 0 && log_register(address))
+        log_read(address, value);
+      log_access_open = 0;
       register_result = value;
       register_completed++;
     end
