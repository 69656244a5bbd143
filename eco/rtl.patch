--- a/rtl/lobe_output.sv
+++ b/rtl/lobe_output.sv
@@ -7,6 +7,7 @@
   input  logic                    rst_n,
   input  logic                    set_valid,
   input  logic [LOBES-1:0][23:0]  set_data,
+  input  logic [LOBES-1:0]        lobe_mute,
   input  logic                    pair_valid,
   input  logic [1:0][23:0]        pair_data,
   output logic                    lobe_valid,
@@ -29,6 +30,7 @@
   logic                   pop;
   logic                   take_set;
   logic                   take_pair;
+  logic [LOBES-1:0][23:0] set_sent;
 
   // Take whole groups only
   assign take_set = set_valid && count <= 4'(DEPTH - 4);
@@ -37,6 +39,13 @@
   assign pop = lobe_valid && lobe_ready;
   assign count_next = pair_base + (take_pair ? 4'd2 : 4'd0) - {3'd0, pop};
 
+  // Send a muted lobe's sample as zero, by the mask of the set's entry cycle
+  always_comb begin
+    for (int l = 0; l < LOBES; l++) begin
+      set_sent[l] = lobe_mute[l] ? 24'd0 : set_data[l];
+    end
+  end
+
   // Append behind the stored words
   always_comb begin
     for (int i = 0; i <= DEPTH; i++) begin
@@ -46,7 +55,7 @@
       pair_offset = 4'(i) - pair_base;
       appended[i] = (i < DEPTH) ? entry[i % DEPTH] : '0;
       if (take_set && set_offset < 4'd4) begin
-        appended[i] = {set_offset[2:0], set_data[set_offset[1:0]]};
+        appended[i] = {set_offset[2:0], set_sent[set_offset[1:0]]};
       end
       if (take_pair && pair_offset < 4'd2) begin
         appended[i] = {TAG_PEAK_DIRECTION + {2'b00, pair_offset[0]}, pair_data[pair_offset[0]]};
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -12,6 +12,7 @@
   output logic              reg_ack,
   output logic [31:0]       reg_rdata,
   output logic              run,
+  output logic [LOBES-1:0]  lobe_mute,
   output logic [10:0]       frame_length,
   output logic [15:0]       freeze_length,
   output logic [7:0]        step_size,
@@ -58,7 +59,7 @@
   localparam logic [15:0] ADDRESS_PEAK_POWER = 16'h000A;
   localparam logic [15:0] ADDRESS_SAMPLE_COUNT = 16'h000B;
   localparam logic [15:0] ADDRESS_FRAME_COUNT = 16'h000C;
-  localparam logic [31:0] ID_VALUE = {16'h5242, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5242, 8'h02, 8'(LANES)};
 
   logic        table_wait;
   logic        power_wait;
@@ -97,7 +98,7 @@
   always_comb begin
     case (reg_addr)
       ADDRESS_ID:            plain_value = ID_VALUE;
-      ADDRESS_CONTROL:       plain_value = {31'd0, run};
+      ADDRESS_CONTROL:       plain_value = {24'd0, lobe_mute, 3'd0, run};
       ADDRESS_STATUS:        plain_value = {29'd0, delay_error, overrun, ready};
       ADDRESS_OVERRUN_COUNT: plain_value = {16'd0, overrun_count};
       ADDRESS_DROP_COUNT:    plain_value = {pair_drops, set_drops};
@@ -117,12 +118,16 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       run <= 1'b0;
+      lobe_mute <= '0;
       frame_length <= 11'd480;
       freeze_length <= 16'd32;
       step_size <= 8'd32;
     end else if (request && reg_write) begin
       case (reg_addr)
-        ADDRESS_CONTROL:       run <= reg_wdata[0];
+        ADDRESS_CONTROL: begin
+          run <= reg_wdata[0];
+          lobe_mute <= reg_wdata[7:4];
+        end
         ADDRESS_FRAME_LENGTH:  frame_length <= reg_wdata[10:0];
         ADDRESS_FREEZE_LENGTH: freeze_length <= reg_wdata[15:0];
         ADDRESS_STEP_SIZE:     step_size <= reg_wdata[7:0];
--- a/rtl/rossano_bf.sv
+++ b/rtl/rossano_bf.sv
@@ -60,6 +60,7 @@
   logic [31:0]                          sample_count;
 
   logic                                 run;
+  logic [LOBES-1:0]                     lobe_mute;
   logic [10:0]                          frame_length;
   logic [15:0]                          freeze_length;
   logic [7:0]                           step_size;
@@ -358,6 +359,7 @@
     .rst_n(rst_n_sync),
     .set_valid(set_valid),
     .set_data(set_data),
+    .lobe_mute(lobe_mute),
     .pair_valid(pair_valid),
     .pair_data(pair_data),
     .lobe_valid(lobe_valid),
@@ -379,6 +381,7 @@
     .reg_ack(reg_ack),
     .reg_rdata(reg_rdata),
     .run(run),
+    .lobe_mute(lobe_mute),
     .frame_length(frame_length),
     .freeze_length(freeze_length),
     .step_size(step_size),
--- a/rtl/steering_control.sv
+++ b/rtl/steering_control.sv
@@ -36,6 +36,8 @@
   localparam int READY_CYCLES = CLEAR_CYCLES + 16;
   localparam int BUSY_CYCLES = SCAN_CYCLES + 32;
   localparam int QUEUE_DEPTH = 8;
+  // A table beat has left the partition's pipeline, read answer included, this many beats later
+  localparam int ACCESS_BEATS = 4;
 
   typedef struct packed {
     logic        steer;
@@ -52,9 +54,14 @@
   logic [5:0]  strobe_count;
   logic [8:0]  ready_count;
   logic [11:0] since_start;
+  logic [11:0] since_broadcast;
   logic        sample_strobe;
   logic        accept;
   logic        scan_busy;
+  logic        start_held;
+  logic        start_go;
+  logic        access_busy;
+  logic [1:0]  write_age;
 
   entry_t      queue [QUEUE_DEPTH];
   logic [2:0]  head;
@@ -109,7 +116,6 @@
   // Accept sample starts
   assign sample_strobe = strobe_held && (strobe_count == 6'd63);
   assign accept = sample_strobe && ready && (since_start >= 12'(PERIOD_MIN_CYCLES));
-  assign scan_busy = since_start < 12'(BUSY_CYCLES);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -121,6 +127,43 @@
     end
   end
 
+  // Hold an accepted start while a table access is still on its way, so that
+  // the access never meets the scan in a partition. The queue may send up to
+  // the cycle before a sample strobe, because the strobes can stop anywhere.
+  assign access_busy = read_outstanding || (write_age != 2'd0);
+  assign start_go = (accept || start_held) && !access_busy;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      start_held <= 1'b0;
+    end else begin
+      start_held <= (accept || start_held) && access_busy;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_age <= '0;
+    end else if (pop && !head_entry.steer && head_entry.write) begin
+      write_age <= 2'(ACCESS_BEATS - 1);
+    end else if (write_age != 2'd0) begin
+      write_age <= write_age - 2'd1;
+    end
+  end
+
+  // Time the scan from its broadcast
+  assign scan_busy = since_broadcast < 12'(BUSY_CYCLES);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      since_broadcast <= 12'(BUSY_CYCLES);
+    end else if (start_go) begin
+      since_broadcast <= 12'd1;
+    end else if (scan_busy) begin
+      since_broadcast <= since_broadcast + 12'd1;
+    end
+  end
+
   // Record overruns
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -179,7 +222,7 @@
   assign head_waits = head_entry.write && !head_entry.steer
                       && head_entry.target == TARGET_LOBE_DELAY
                       && pending[head_entry.word[4:3]];
-  assign pop = (queue_count != 4'd0) && ready && !scan_busy && (strobe_count != 6'd63)
+  assign pop = (queue_count != 4'd0) && ready && !scan_busy && !sample_strobe && !start_held
                && !read_outstanding && !head_waits;
 
   // Write the free tail slot in every cycle, and count from registers, so that
@@ -228,7 +271,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pending <= '0;
-    end else if (accept) begin
+    end else if (start_go) begin
       pending <= '0;
     end else if (pop && head_entry.steer) begin
       pending <= pending | head_entry.data[LOBES-1:0];
@@ -255,15 +298,15 @@
       sample_start <= 1'b0;
       sample_apply <= '0;
     end else begin
-      sample_start <= accept;
-      sample_apply <= accept ? pending : '0;
+      sample_start <= start_go;
+      sample_apply <= start_go ? pending : '0;
       for (int p = 0; p < PARTITIONS; p++) begin
         broadcast[p] <= '0;
         broadcast[p][BC_PDM_LSB +: MICS] <= pdm_held[MICS * p +: MICS];
         broadcast[p][BC_PDM_VALID] <= strobe_held;
-        broadcast[p][BC_SAMPLE_START] <= accept;
-        broadcast[p][BC_APPLY_LSB +: LOBES] <= accept ? pending : '0;
-        broadcast[p][BC_GRID_HALF] <= accept && grid_half;
+        broadcast[p][BC_SAMPLE_START] <= start_go;
+        broadcast[p][BC_APPLY_LSB +: LOBES] <= start_go ? pending : '0;
+        broadcast[p][BC_GRID_HALF] <= start_go && grid_half;
         if (pop && !head_entry.steer && head_entry.partition == 2'(p)) begin
           broadcast[p][BC_TABLE_VALID] <= 1'b1;
           broadcast[p][BC_TABLE_WRITE] <= head_entry.write;
@@ -276,6 +319,9 @@
     end
   end
 
+  // A start is held for one access at most, far shorter than a sample period.
+  assert property (@(posedge clk) disable iff (!rst_n) !(accept && start_held));
+
   function automatic logic too_long(input logic [10:0] integer_part);
     return integer_part > 11'(MAX_DELAY);
   endfunction
