diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index f0d3ed5..0d72629 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -63,6 +63,8 @@ module register_file #(
   logic [6:0]        held_address;
   logic [15:0]       held_data;
   logic              config_write;
+  logic              counter_read;
+  logic              clear_on_read;
   logic [15:0]       read_value;
   logic [3:0]        low_address;
   logic              offset_select;
@@ -136,7 +138,10 @@ module register_file #(
   end
 
   // configuration
+  // counter_read marks the access edge of a counter read while CONTROL.CLEAR_ON_READ is set: the counter
+  // is read on that edge and restarts on it with that cycle's step (release 1.1)
   assign config_write = regs_active & held_write;
+  assign counter_read = regs_active & ~held_write & clear_on_read;
   assign low_address = held_address[3:0];
   assign offset_select = (held_address[6:4] == PAGE_OFFSET) & (low_address < 4'd10);
 
@@ -144,6 +149,7 @@ module register_file #(
     if (!reset_n) begin
       command_reset <= 1'b0;
       uplink_reset <= 1'b0;
+      clear_on_read <= 1'b0;
       lane_reset <= 10'd0;
       timeout_cycles <= 16'h0800;
       trunc_high <= 9'h0C0;
@@ -154,6 +160,7 @@ module register_file #(
         ADDRESS_CONTROL: begin
           command_reset <= held_data[0];
           uplink_reset <= held_data[1];
+          clear_on_read <= held_data[2];
         end
         ADDRESS_LANE_RESET: lane_reset <= held_data[9:0];
         ADDRESS_TIMEOUT: timeout_cycles <= held_data;
@@ -210,9 +217,11 @@ module register_file #(
 
   for (genvar k = 0; k < COUNTERS; k++) begin : gen_counter
     logic        clear;
+    logic        restart;
     logic [16:0] sum;
 
     assign clear = config_write & (held_address == ADDRESS_FIRST_COUNTER + 7'(k));
+    assign restart = counter_read & (held_address == ADDRESS_FIRST_COUNTER + 7'(k));
     assign sum = {1'b0, counter_value[k]} + {5'd0, counter_step[k]};
 
     always_ff @(posedge data_clock or negedge reset_n) begin
@@ -220,6 +229,8 @@ module register_file #(
         counter_value[k] <= 16'd0;
       end else if (clear) begin
         counter_value[k] <= 16'd0;
+      end else if (restart) begin
+        counter_value[k] <= {4'd0, counter_step[k]};
       end else if (counter_step[k] != 12'd0) begin
         counter_value[k] <= sum[16] ? 16'hFFFF : sum[15:0];
       end
@@ -236,7 +247,7 @@ module register_file #(
     read_value = 16'd0;
     case (held_address)
       ADDRESS_ID: read_value = CHIP_ID;
-      ADDRESS_CONTROL: read_value = {14'd0, uplink_reset, command_reset};
+      ADDRESS_CONTROL: read_value = {13'd0, clear_on_read, uplink_reset, command_reset};
       ADDRESS_LANE_RESET: read_value = {6'd0, lane_reset};
       ADDRESS_TIMEOUT: read_value = timeout_cycles;
       ADDRESS_TRUNC_HIGH: read_value = {7'd0, trunc_high};
