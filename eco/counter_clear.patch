--- a/rtl/top/regport.sv
+++ b/rtl/top/regport.sv
@@ -88,6 +88,7 @@
   logic                           is_flow_clear;
   logic                           is_counter;
   logic                           makes_command;
+  logic                           counter_clear;
 
   logic [15:0][31:0]              policy;
   logic [3:0][31:0]               ins_data;
@@ -420,9 +421,13 @@
   end
 
   // Count
+  // The clear drops the events still held in count_q, so a count never holds an
+  // event from before the clear's cycle.
+  assign counter_clear = exec_write && is_control && exec_wdata[3];
+
   for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
     always_ff @(posedge clk) begin
-      if (!core_rst_n) begin
+      if (!core_rst_n || counter_clear) begin
         counter[index] <= 32'd0;
       end else begin
         counter[index] <= counter[index] + 32'(count_q[index]);
