--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -8,11 +8,18 @@
   localparam logic [3:0] OP_MASK = 4'd2;
   localparam logic [3:0] OP_WAIT = 4'd3;
   localparam logic [3:0] OP_DEADLINE = 4'd4;
+  localparam logic [3:0] OP_ANCHOR = 4'd5;
+  localparam logic [3:0] OP_AFTER_ENTRY = 4'd6;
+  localparam logic [3:0] OP_ENTRY_CHECK = 4'd7;
+  localparam logic [3:0] OP_ACK_LIMIT = 4'd8;
+  localparam logic [3:0] OP_AT = 4'd9;
+  localparam logic [3:0] OP_ENTRY_DELAY = 4'd10;
   localparam logic [3:0] OP_END = 4'd15;
 
   // register operation flags
   localparam int FLAG_PLAIN = 0;
   localparam int FLAG_CUT = 1;
+  localparam int FLAG_BASE = 2;
 
   // lobe word flags
   localparam int WORD_OPTIONAL = 28;
@@ -30,14 +37,18 @@
   localparam int STROBE_MIN_CYCLES = (rossano_pkg::PERIOD_MIN_CYCLES + rossano_pkg::STROBES_PER_SAMPLE - 1)
                                      / rossano_pkg::STROBES_PER_SAMPLE;
 
-  // Find a file of the selected case: +cases=DIR, else tests/cases/top_TEST.
+  // Find a file of the selected case: +cases=DIR, else ROOT/top_TEST with
+  // ROOT from +case_root, tests/cases unless given.
   function automatic string case_file(string name);
     string directory;
+    string root;
     string test;
     if (!$value$plusargs("cases=%s", directory)) begin
+      root = "tests/cases";
+      void'($value$plusargs("case_root=%s", root));
       test = "workload";
       void'($value$plusargs("test=%s", test));
-      directory = {"tests/cases/top_", test};
+      directory = {root, "/top_", test};
     end
     return {directory, "/", name};
   endfunction
--- a/tb/lobe_checker.sv
+++ b/tb/lobe_checker.sv
@@ -19,7 +19,9 @@
   output int          received,
   output int          sets,
   output longint      first_set_cycle,
-  output longint      last_set_cycle
+  output longint      last_set_cycle,
+  output int          entries,
+  output int          entry_cycle
 );
 
   logic [31:0] expected [MAX_WORDS];
@@ -29,6 +31,7 @@
   logic [26:0] held_word;
   logic        trace;
   logic        reset_seen;
+  logic        valid_before;
 
   // load the expected words
   initial begin
@@ -47,6 +50,9 @@
     sets = 0;
     first_set_cycle = 0;
     last_set_cycle = 0;
+    entries = 0;
+    entry_cycle = 0;
+    valid_before = 1'b0;
     finished = 1'b0;
   end
 
@@ -109,6 +115,7 @@
     if (rst_n && reset_seen && cycle > 0) begin
       close_segment();
       held = 1'b0;
+      valid_before = 1'b0;
     end
     reset_seen = 1'b0;
     if (!rst_n) begin
@@ -117,6 +124,7 @@
       end
       in_reset = (cycle >= 0);
       held = 1'b0;
+      valid_before = 1'b0;
       if (lobe_valid !== 1'b0 && cycle >= judged_from) begin
         report("lobe_valid high during reset");
       end
@@ -135,6 +143,17 @@
       held = (lobe_valid === 1'b1) && (lobe_ready === 1'b0);
       held_word = {lobe_tag, lobe_data};
 
+      // Note a lobe set that entered an empty FIFO: lobe_valid rises in the
+      // cycle after the entry, with the set's first word.
+      if (lobe_valid === 1'b1 && !valid_before && lobe_tag === 3'd0) begin
+        entry_cycle <= cycle - 1;
+        entries <= entries + 1;
+        if (trace) begin
+          $display("cycle %0d: lobe set entered an empty FIFO in cycle %0d", cycle, cycle - 1);
+        end
+      end
+      valid_before = (lobe_valid === 1'b1);
+
       if (lobe_valid === 1'b1 && lobe_ready === 1'b1) begin
         take(lobe_tag, lobe_data);
       end else if (lobe_valid !== 1'b0 && lobe_valid !== 1'b1) begin
--- a/tb/register_driver.sv
+++ b/tb/register_driver.sv
@@ -4,7 +4,8 @@
   import bench_pkg::*;
 #(
   parameter int MAX_OPS = 16384,
-  parameter int ACK_TIMEOUT = 6000
+  parameter int ACK_TIMEOUT = 6000,
+  parameter int MAX_ENTRIES = 1024
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -16,6 +17,8 @@
   output logic [31:0] reg_wdata,
   input  logic        reg_ack,
   input  logic [31:0] reg_rdata,
+  input  int          entries,
+  input  int          entry_cycle,
   output logic        finished,
   output int          errors,
   output int          completed
@@ -32,6 +35,14 @@
   logic        trace;
   logic        reset_seen;
   logic [31:0] drop_preset;
+  int          entry_history [MAX_ENTRIES];
+  int          entries_seen;
+  int          anchor;
+  int          accepted;
+  int          next_limit;
+  int          ack_limit;
+  logic        limit_missed;
+  int          entry_base;
 
   // load the operation list
   initial begin
@@ -51,6 +62,13 @@
       drop_preset = '0;
     end
     reset_seen = 1'b0;
+    entries_seen = 0;
+    anchor = 0;
+    accepted = 0;
+    next_limit = 0;
+    ack_limit = 0;
+    limit_missed = 1'b0;
+    entry_base = -1;
     errors = 0;
     completed = 0;
     finished = 1'b0;
@@ -68,6 +86,13 @@
     return int'(ops[i][59:56]);
   endfunction
 
+  function automatic string access_name(int i);
+    if (code(i) == OP_WRITE) begin
+      return "write";
+    end
+    return "read";
+  endfunction
+
   function automatic logic flag(int i, int bit_index);
     return ops[i][52 + bit_index];
   endfunction
@@ -79,10 +104,23 @@
     end
   endtask
 
+  // Return the first lobe set entry after a cycle that the lobe checker has
+  // seen, or -1.
+  function automatic int entry_after(int after);
+    for (int i = 0; i < entries_seen && i < MAX_ENTRIES; i++) begin
+      if (entry_history[i] > after) begin
+        return entry_history[i];
+      end
+    end
+    return -1;
+  endfunction
+
   // Step through bookkeeping ops, then present the next access if it is due.
   // Runs at the edge before the cycle in which the access is first seen.
   task automatic advance();
     logic ready_for_access;
+    int   found;
+    int   due;
     ready_for_access = 1'b0;
     while (!ready_for_access && code(index) != OP_END && segment_of(index) == segment) begin
       case (code(index))
@@ -104,6 +142,107 @@
           end
           index++;
         end
+
+        // Take as anchor the entry of the lobe set of the sample strobe in
+        // the given cycle, the first set seen after it.
+        OP_ANCHOR: begin
+          found = entry_after(int'(ops[index][31:0]));
+          if (found >= 0) begin
+            anchor = found;
+            $display("cycle %0d: lobe set of the sample strobe in cycle %0d entered in cycle %0d, %0d cycles later",
+                     cycle, ops[index][31:0], found, found - int'(ops[index][31:0]));
+            if (found - int'(ops[index][31:0]) > rossano_pkg::PERIOD_MIN_CYCLES) begin
+              report($sformatf("no lobe set seen entering within %0d cycles of the sample strobe in cycle %0d",
+                               rossano_pkg::PERIOD_MIN_CYCLES, ops[index][31:0]));
+            end
+            index++;
+          end else begin
+            ready_for_access = 1'b1;
+          end
+        end
+
+        // Present the next access a number of cycles after the anchor.
+        OP_AFTER_ENTRY: begin
+          due = anchor + int'(ops[index][31:0]);
+          if (due <= cycle + 1) begin
+            if (due < cycle + 1) begin
+              report($sformatf("access due in cycle %0d presented late", due));
+            end
+            index++;
+          end else begin
+            ready_for_access = 1'b1;
+          end
+        end
+
+        // Check that the next lobe set seen entered the given number of
+        // cycles after the last write was accepted.
+        OP_ENTRY_CHECK: begin
+          found = entry_after(accepted - 8);
+          if (found >= 0) begin
+            $display("cycle %0d: write accepted in cycle %0d, next lobe set entered in cycle %0d",
+                     cycle, accepted, found);
+            if (found - accepted != int'(ops[index][31:0])) begin
+              report($sformatf("lobe set entered %0d cycles after the write was accepted, planned %0d",
+                               found - accepted, int'(ops[index][31:0])));
+            end
+            index++;
+          end else if (cycle > accepted + rossano_pkg::PERIOD_MIN_CYCLES) begin
+            report($sformatf("no lobe set seen entering after the write accepted in cycle %0d", accepted));
+            index++;
+          end else begin
+            ready_for_access = 1'b1;
+          end
+        end
+
+        // Give the next access a limit on its acknowledge, in cycles from
+        // its first presentation.
+        OP_ACK_LIMIT: begin
+          next_limit = int'(ops[index][31:0]);
+          index++;
+        end
+
+        // Present the next access in exactly the given cycle.
+        OP_AT: begin
+          due = int'(ops[index][31:0]);
+          if (due <= cycle + 1) begin
+            if (due < cycle + 1) begin
+              report($sformatf("access due in cycle %0d presented late", due));
+            end
+            index++;
+          end else begin
+            ready_for_access = 1'b1;
+          end
+        end
+
+        // Check that the lobe set of the sample strobe in the given cycle
+        // entered the planned hold later than a set without one. A base
+        // entry gives the delay of a set without a hold.
+        OP_ENTRY_DELAY: begin
+          found = entry_after(int'(ops[index][31:0]));
+          if (found >= 0 && flag(index, FLAG_BASE)) begin
+            entry_base = found - int'(ops[index][31:0]);
+            $display("cycle %0d: lobe set of the sample strobe in cycle %0d entered %0d cycles after it, without a hold",
+                     cycle, ops[index][31:0], entry_base);
+            index++;
+          end else if (found >= 0) begin
+            $display("cycle %0d: lobe set of the sample strobe in cycle %0d entered %0d cycles after it, hold %0d planned",
+                     cycle, ops[index][31:0], found - int'(ops[index][31:0]), ops[index][47:32]);
+            if (entry_base < 0) begin
+              report("lobe set entry checked before a set without a hold was seen");
+            end else if (found - int'(ops[index][31:0]) != entry_base + int'(ops[index][47:32])) begin
+              report($sformatf("lobe set of the sample strobe in cycle %0d held %0d cycles, planned %0d",
+                               ops[index][31:0], found - int'(ops[index][31:0]) - entry_base, ops[index][47:32]));
+            end
+            index++;
+          end else if (cycle > int'(ops[index][31:0]) + rossano_pkg::PERIOD_MIN_CYCLES) begin
+            report($sformatf("no lobe set seen entering within %0d cycles of the sample strobe in cycle %0d",
+                             rossano_pkg::PERIOD_MIN_CYCLES, ops[index][31:0]));
+            index++;
+          end else begin
+            ready_for_access = 1'b1;
+          end
+        end
+
         default: begin
           ready_for_access = 1'b1;
         end
@@ -119,6 +258,9 @@
         active = 1'b1;
         presented = cycle + 1;
         timed_out = 1'b0;
+        ack_limit = next_limit;
+        next_limit = 0;
+        limit_missed = 1'b0;
         reg_req <= 1'b1;
         reg_write <= (code(index) == OP_WRITE);
         reg_addr <= ops[index][47:32];
@@ -135,6 +277,8 @@
       $display("cycle %0d: access to 0x%04h cut by reset", cycle, ops[index][47:32]);
     end
     active = 1'b0;
+    ack_limit = 0;
+    next_limit = 0;
     segment++;
     while (code(index) != OP_END && segment_of(index) < segment) begin
       if ((code(index) == OP_WRITE || code(index) == OP_READ) && !flag(index, FLAG_CUT)) begin
@@ -183,6 +327,14 @@
       report($sformatf("read 0x%04h: expected 0x%08h got 0x%08h (mask 0x%08h)",
                        ops[index][47:32], expected, reg_rdata, mask));
     end
+    if (code(index) == OP_WRITE) begin
+      accepted = cycle - 1;
+    end
+    if (ack_limit > 0) begin
+      $display("cycle %0d: %s 0x%04h requested in cycle %0d, acknowledged after %0d cycles, limit %0d",
+               cycle, access_name(index), ops[index][47:32], presented, latency, ack_limit);
+    end
+    ack_limit = 0;
     mask = '1;
     active = 1'b0;
     completed++;
@@ -195,6 +347,14 @@
   end
 
   always @(posedge clk) begin
+    // keep every lobe set entry that the lobe checker reports
+    if (entries != entries_seen) begin
+      if (entries_seen < MAX_ENTRIES) begin
+        entry_history[entries_seen] = entry_cycle;
+      end
+      entries_seen = entries;
+    end
+
     if (rst_n && reset_seen && cycle > 0) begin
       $display("cycle %0d: register driver saw a reset with the clock stopped", cycle);
       enter_reset();
@@ -228,6 +388,12 @@
         report($sformatf("reg_rdata 0x%08h without reg_ack", reg_rdata));
       end
 
+      if (active && ack_limit > 0 && !limit_missed && cycle - presented >= ack_limit) begin
+        report($sformatf("%s 0x%04h requested in cycle %0d: no acknowledge within %0d cycles",
+                         access_name(index), ops[index][47:32], presented, ack_limit));
+        limit_missed = 1'b1;
+      end
+
       if (active && !timed_out && cycle - presented > ACK_TIMEOUT) begin
         report($sformatf("no acknowledge for 0x%04h after %0d cycles",
                          ops[index][47:32], ACK_TIMEOUT));
--- a/tb/rossano_bf_tb.sv
+++ b/tb/rossano_bf_tb.sv
@@ -69,6 +69,8 @@
   int          lobe_sets;
   longint      first_set_cycle;
   longint      last_set_cycle;
+  int          set_entries;
+  int          set_entry_cycle;
 
   rossano_bf dut (
     .clk        (clk),
@@ -102,6 +104,8 @@
     .reg_wdata   (reg_wdata),
     .reg_ack     (reg_ack),
     .reg_rdata   (reg_rdata),
+    .entries     (set_entries),
+    .entry_cycle (set_entry_cycle),
     .finished    (registers_finished),
     .errors      (register_errors),
     .completed   (register_completed)
@@ -122,7 +126,9 @@
     .received        (lobe_received),
     .sets            (lobe_sets),
     .first_set_cycle (first_set_cycle),
-    .last_set_cycle  (last_set_cycle)
+    .last_set_cycle  (last_set_cycle),
+    .entries         (set_entries),
+    .entry_cycle     (set_entry_cycle)
   );
 
   // load the case
