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
