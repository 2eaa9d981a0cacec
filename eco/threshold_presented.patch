--- a/rtl/top/apus_edm.sv
+++ b/rtl/top/apus_edm.sv
@@ -112,7 +112,7 @@
   logic [2:0]                          retire_take;
   logic                                out_space;
   logic [LANES-1:0]                    out_valid;
-  logic [LANES-1:0][62:0]              out_lane;
+  logic [LANES-1:0][61:0]              out_lane;
 
   logic                                test_select;
   logic                                test_ce;
@@ -485,7 +485,6 @@
     .clk         (clk),
     .rst_n       (core_rst_n),
     .scan_en     (scan_en),
-    .threshold   (threshold),
     .head_valid  (head_valid),
     .head        (head),
     .take        (retire_take),
@@ -508,6 +507,7 @@
     .in_valid      (out_valid),
     .in_lane       (out_lane),
     .in_space      (out_space),
+    .threshold     (threshold),
     .pe_valid      (pe_valid),
     .pe_ready      (pe_ready),
     .pe_flow       (pe_flow),
--- a/rtl/top/cooc.sv
+++ b/rtl/top/cooc.sv
@@ -6,13 +6,12 @@
   input  logic                       clk,
   input  logic                       rst_n,
   input  logic                       scan_en,
-  input  logic [3:0]                 threshold,
   input  logic [LANES-1:0]           head_valid,
   input  result_t [LANES-1:0]        head,
   output logic [2:0]                 take,
   input  logic                       out_space,
   output logic [LANES-1:0]           out_valid,
-  output logic [LANES-1:0][62:0]     out_lane,
+  output logic [LANES-1:0][61:0]     out_lane,
   input  logic                       test_select,
   input  logic                       test_ce,
   input  logic                       test_we,
@@ -84,11 +83,11 @@
   logic [MACROS-1:0][127:0]      ram_rdata;
   logic [MACROS-1:0][127:0]      ram_wdata;
   logic [MACROS-1:0][7:0]        base_bitmap;
-  logic [LANES-1:0][62:0]        result_lane;
+  logic [LANES-1:0][61:0]        result_lane;
   logic                          stage_clk;
   logic                          result_clk;
   logic [LANES-1:0]              out_valid_q;
-  logic [LANES-1:0][62:0]        out_lane_q;
+  logic [LANES-1:0][61:0]        out_lane_q;
 
   // Classify the head lanes
   always_comb begin
@@ -345,21 +344,14 @@
   end
 
   // Form each result
+  // The match against the threshold is formed where the result is presented.
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
       logic [7:0] fmap;
-      logic [3:0] weight;
-      logic       match;
       fmap = '0;
-      match = 1'b0;
       if (lane_q[lane].hit) begin
         fmap = base_bitmap[lane_q[lane].flow[0]] | lane_q[lane].fields;
       end
-      weight = '0;
-      for (int bit_index = 0; bit_index < 8; bit_index++) begin
-        weight = weight + {3'b000, fmap[bit_index]};
-      end
-      match = lane_q[lane].hit && (threshold != 4'd0) && (weight >= threshold);
       result_lane[lane] = {
         lane_q[lane].flow,
         lane_q[lane].seq,
@@ -367,7 +359,6 @@
         lane_q[lane].status,
         lane_q[lane].hit ? lane_q[lane].rec : {REC_BITS{1'b0}},
         lane_q[lane].hit ? lane_q[lane].fidx : {FIDX_BITS{1'b0}},
-        match,
         fmap
       };
     end
--- a/rtl/top/pe_egress.sv
+++ b/rtl/top/pe_egress.sv
@@ -7,8 +7,9 @@
   input  logic                   rst_n,
   input  logic                   scan_en,
   input  logic [LANES-1:0]       in_valid,
-  input  logic [LANES-1:0][62:0] in_lane,
+  input  logic [LANES-1:0][61:0] in_lane,
   output logic                   in_space,
+  input  logic [3:0]             threshold,
   output logic [3:0]             pe_valid,
   input  logic                   pe_ready,
   output logic [35:0]            pe_flow,
@@ -31,9 +32,10 @@
   // the one in its first stage and the one in its result registers).
   localparam int FIFO_GROUPS = 2;
   localparam int SLOTS = 2;
-  localparam int GROUP_BITS = LANES * 64;
+  localparam int LANE_BITS = 63;
+  localparam int GROUP_BITS = LANES * LANE_BITS;
   localparam int PIN_SELECTS = 16;
-  localparam int SELECT_BITS = GROUP_BITS / PIN_SELECTS;
+  localparam int SELECT_BITS = (GROUP_BITS + PIN_SELECTS - 1) / PIN_SELECTS;
 
   typedef logic [GROUP_BITS-1:0] group_t;
 
@@ -61,8 +63,11 @@
   logic [SLOTS-1:0][LANES-1:0] slot_valid;
   group_t [SLOTS-1:0]       slot_group;
   group_t                   presented;
+  logic [SLOTS-1:0][LANES-1:0] slot_match;
+  logic [LANES-1:0]         presented_match;
   logic [LANES-1:0]         freed_valid;
   group_t                   freed_group;
+  logic [LANES-1:0]         freed_match;
   logic [2:0]               freed_results;
   logic [2:0]               freed_hits;
   logic [2:0]               freed_matches;
@@ -73,7 +78,7 @@
 
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
-      in_group[64*lane +: 64] = {in_valid[lane], in_lane[lane]};
+      in_group[LANE_BITS*lane +: LANE_BITS] = {in_valid[lane], in_lane[lane]};
     end
   end
 
@@ -144,14 +149,17 @@
   for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
     logic                   slot_clk;
     logic [LANES-1:0]       valid_q;
-    logic [LANES-1:0][62:0] lane_q;
+    logic [LANES-1:0][61:0] lane_q;
+    group_t                 next_group;
+    logic [LANES-1:0]       next_match;
+    logic [LANES-1:0]       match_q;
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         valid_q <= '0;
       end else if (slot_load[slot]) begin
         for (int lane = 0; lane < LANES; lane++) begin
-          valid_q[lane] <= out_next[64*lane + 63];
+          valid_q[lane] <= out_next[LANE_BITS*lane + LANE_BITS - 1];
         end
       end else if (delivered_q && (select_q != 1'(slot))) begin
         valid_q <= '0;
@@ -167,7 +175,7 @@
 
     always_ff @(posedge slot_clk) begin
       for (int lane = 0; lane < LANES; lane++) begin
-        lane_q[lane] <= out_next[64*lane +: 63];
+        lane_q[lane] <= out_next[LANE_BITS*lane +: LANE_BITS - 1];
       end
     end
 
@@ -175,9 +183,39 @@
 
     always_comb begin
       for (int lane = 0; lane < LANES; lane++) begin
-        slot_group[slot][64*lane +: 64] = {valid_q[lane], lane_q[lane]};
+        slot_group[slot][LANE_BITS*lane +: LANE_BITS] = {valid_q[lane], lane_q[lane]};
       end
     end
+
+    // Match the slot's hits against the threshold until the slot is presented
+    // A group keeps the match of the edge at which it is first presented, and the slot
+    // that is not presented can load before it is presented.
+    assign next_group = slot_load[slot] ? out_next : slot_group[slot];
+
+    always_comb begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        logic [7:0] fmap;
+        logic [1:0] status;
+        logic [3:0] weight;
+        fmap = next_group[LANE_BITS*lane +: 8];
+        status = next_group[LANE_BITS*lane + 31 +: 2];
+        weight = '0;
+        for (int bit_index = 0; bit_index < 8; bit_index++) begin
+          weight = weight + {3'b000, fmap[bit_index]};
+        end
+        next_match[lane] = (status == STATUS_HIT) && (threshold != 4'd0) && (weight >= threshold);
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        match_q <= '0;
+      end else if ((select_q != 1'(slot)) || !current_full) begin
+        match_q <= next_match;
+      end
+    end
+
+    assign slot_match[slot] = match_q;
   end
 
   // Deliver the presented slot
@@ -202,13 +240,18 @@
     for (int index = 0; index < GROUP_BITS; index++) begin
       presented[index] = pin_select_q[index / SELECT_BITS] ? slot_group[1][index] : slot_group[0][index];
     end
+    for (int lane = 0; lane < LANES; lane++) begin
+      presented_match[lane] = pin_select_q[(LANE_BITS*lane + 8) / SELECT_BITS] ? slot_match[1][lane]
+        : slot_match[0][lane];
+    end
   end
 
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
       {pe_valid[lane], pe_flow[9*lane +: 9], pe_seq[16*lane +: 16], pe_type[4*lane +: 4],
        pe_status[2*lane +: 2], pe_rec[20*lane +: 20], pe_fidx[3*lane +: 3],
-       pe_match[lane], pe_fmap[8*lane +: 8]} = presented[64*lane +: 64];
+       pe_fmap[8*lane +: 8]} = presented[LANE_BITS*lane +: LANE_BITS];
+      pe_match[lane] = presented_match[lane];
     end
   end
 
@@ -216,6 +259,7 @@
   // Its slot holds it until the next edge, so the counts need no register of their own.
   assign freed_valid = delivered_q ? slot_valid[!select_q] : '0;
   assign freed_group = slot_group[!select_q];
+  assign freed_match = slot_match[!select_q];
 
   always_comb begin
     freed_results = '0;
@@ -224,15 +268,13 @@
     freed_invalid = '0;
     for (int lane = 0; lane < LANES; lane++) begin
       logic [1:0] status;
-      logic       match;
-      status = freed_group[64*lane + 32 +: 2];
-      match = freed_group[64*lane + 8];
+      status = freed_group[LANE_BITS*lane + 31 +: 2];
       if (freed_valid[lane]) begin
         freed_results = freed_results + 3'd1;
         if (status == STATUS_HIT) begin
           freed_hits = freed_hits + 3'd1;
         end
-        if (match) begin
+        if (freed_match[lane]) begin
           freed_matches = freed_matches + 3'd1;
         end
         if (status == STATUS_INVALID) begin
