--- a/model/apus_model_pkg.sv
+++ b/model/apus_model_pkg.sv
@@ -230,6 +230,9 @@
     bit status_refused_full;
     bit status_refused_invalid;
 
+    // Insert outcomes not yet decided at the ports
+    int undecided_done;
+    int undecided_refused;
 
     function new();
       reset_all();
@@ -247,9 +250,27 @@
       count_ins_refused = '0;
       status_refused_full = 0;
       status_refused_invalid = 0;
+      decide_inserts();
       clear_tables();
     endfunction
 
+    // Counter clear
+    // An insert counts when its outcome is decided, so an outcome that is still
+    // undecided at the clear counts after it.
+    function void clear_counters();
+      count_lookups = '0;
+      count_hits = '0;
+      count_matches = '0;
+      count_invalid = '0;
+      count_ins_done = 32'(undecided_done);
+      count_ins_refused = 32'(undecided_refused);
+    endfunction
+
+    function void decide_inserts();
+      undecided_done = 0;
+      undecided_refused = 0;
+    endfunction
+
     function void clear_tables();
       for (int b = 0; b < BUCKETS; b++) begin
         for (int s = 0; s < SLOTS; s++) table_entry[b][s] = '{default: '0};
@@ -358,12 +379,14 @@
         stash[where - 4096].rec = rec;
         stash[where - 4096].fidx = fidx;
         count_ins_done++;
+        undecided_done++;
         return INSERT_REPLACED;
       end
       if (where >= 0) begin
         table_entry[where / 2][where % 2].rec = rec;
         table_entry[where / 2][where % 2].fidx = fidx;
         count_ins_done++;
+        undecided_done++;
         return INSERT_REPLACED;
       end
 
@@ -372,16 +395,19 @@
       if (slot >= 0) begin
         table_entry[k.b1][slot] = carried;
         count_ins_done++;
+        undecided_done++;
         return INSERT_STORED;
       end
       slot = free_slot(k.b2);
       if (slot >= 0) begin
         table_entry[k.b2][slot] = carried;
         count_ins_done++;
+        undecided_done++;
         return INSERT_STORED;
       end
       if (stash_used() == STASH_ENTRIES) begin
         count_ins_refused++;
+        undecided_refused++;
         status_refused_full = 1;
         return INSERT_REFUSED_FULL;
       end
@@ -389,6 +415,7 @@
       bucket = k.b1;
       kicks = 0;
       count_ins_done++;
+      undecided_done++;
       forever begin
         slot = int'(carried.fp[0]);
         victim = table_entry[bucket][slot];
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
