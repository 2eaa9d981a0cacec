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
--- a/tb/apus_edm_tb.sv
+++ b/tb/apus_edm_tb.sv
@@ -123,6 +123,8 @@
     bit [19:0] rec;
     longint earliest;
     longint fence;
+    longint taken_cycle;
+    longint executed_cycle;
   } command_s;
 
   typedef struct {
@@ -318,6 +320,7 @@
   bit last_ready = 1'b1;
   logic [3:0] sampled_ready = '0;
   bit [251:0] last_outputs = '0;
+  longint present_cycle = 0;
 
   // Reset observation
   realtime core_fall_time = 0.0;
@@ -337,6 +340,8 @@
   // Register port state
   bit rp_busy = 1'b0;
   longint take_cycle = 0;
+  longint ack_cycle = 0;
+  bit commands_idle = 1'b0;
   realtime rp_edge_time = 0.0;
   bit last_ack = 1'b0;
   bit [31:0] ins_data [4];
@@ -904,6 +909,7 @@
       if (last_valid != 4'h0 && !last_ready && rst_n === 1'b1) begin
         if (valid != last_valid || outputs !== last_outputs) fail("pe_ outputs changed while pe_ready was low");
       end
+      if (valid != 4'h0 && (last_valid == 4'h0 || last_ready)) present_cycle = cycle;
       for (int l = 0; l < 4; l++) begin
         if (valid[l]) begin
           if ($isunknown(pe_status[2*l +: 2])) fail($sformatf("pe_status lane %0d unknown", l));
@@ -1070,7 +1076,11 @@
       end
 
       while (place_queue.size() > 0 && place_queue[0].fence <= c.index) apply_command(place_queue.pop_front());
-      while (threshold_queue.size() > 0 && threshold_queue[0].fence <= c.index) apply_command(threshold_queue.pop_front());
+      // Apply thresholds written before the result was first presented. One cycle of margin
+      // covers the race between the clk and clk_rp edges at the acknowledgement.
+      while (threshold_queue.size() > 0 && present_cycle - 1 > threshold_queue[0].executed_cycle) begin
+        apply_command(threshold_queue.pop_front());
+      end
 
       found = 1'b0;
       have_first = 1'b0;
@@ -1081,7 +1091,7 @@
           limit = model.threshold;
           for (taken = 0; taken <= threshold_queue.size(); taken++) begin
             if (taken > 0) begin
-              if (threshold_queue[taken-1].earliest > c.index) break;
+              if (threshold_queue[taken-1].taken_cycle > present_cycle) break;
               limit = threshold_queue[taken-1].value[3:0];
             end
             e = model.evaluate(c.data, c.ftype, int'(c.flow), limit, 1'b0);
@@ -1105,8 +1115,8 @@
       end else begin
         if (!have_first) first = model.evaluate(c.data, c.ftype, int'(c.flow), model.threshold, 1'b0);
         if (debug) $display("DBG pending %0d earliest %0d fence %0d", place_queue.size(), place_queue.size() ? place_queue[0].earliest : -1, place_queue.size() ? place_queue[0].fence : -1);
-        fail($sformatf("candidate %0d (type %0d flow %0d accepted at cycle %0d) on lane %0d: status %0d rec %h fidx %0d match %b fmap %h, expected status %0d rec %h fidx %0d match %b fmap %h",
-                       c.index, c.ftype, c.flow, c.accept_cycle, lane, status, rec, fidx, match, fmap,
+        fail($sformatf("candidate %0d (type %0d flow %0d accepted at cycle %0d, presented at %0d) on lane %0d: status %0d rec %h fidx %0d match %b fmap %h, expected status %0d rec %h fidx %0d match %b fmap %h",
+                       c.index, c.ftype, c.flow, c.accept_cycle, present_cycle, lane, status, rec, fidx, match, fmap,
                        first.status, first.rec, first.fidx, first.match, first.fmap));
       end
       e = model.evaluate(c.data, c.ftype, int'(c.flow), model.threshold, 1'b1);
@@ -1193,17 +1203,13 @@
 
     // Register transfers
     task automatic rp_access(input bit we, input bit [11:0] addr, input bit [31:0] wdata,
-                             output bit [31:0] rdata, output longint ack_acc, output longint ack_del,
-                             output int latency);
+                             output bit [31:0] rdata, output longint ack_acc, output int latency);
       int waited;
       bit taken;
       longint edge_acc;
-      longint edge_del;
       longint take_acc;
-      longint take_del;
       realtime phase;
       take_acc = acc_count;
-      take_del = del_count;
 
       // Keep request changes clear of the clk_rp edge, since a change at the
       // edge itself races with the port's own flops
@@ -1225,15 +1231,17 @@
         // Count candidates up to the edge that takes the request, since a
         // write can take its place before it is acknowledged
         edge_acc = acc_count;
-        edge_del = del_count;
         @(posedge clk_rp);
         if (rp_ack === 1'b1 && taken) break;
         if (rp_ack !== 1'b1 && !taken) begin
           taken = 1'b1;
           latency = 0;
           take_acc = edge_acc;
-          take_del = edge_del;
           take_cycle = cycle;
+
+          // Book a threshold write as soon as it is taken, because results can carry the
+          // new value before the acknowledgement
+          if (we && addr == ADDR_THRESHOLD) push_threshold(wdata);
         end
         latency++;
         waited++;
@@ -1242,9 +1250,9 @@
           break;
         end
       end
+      ack_cycle = cycle;
       rdata = rp_rdata;
       ack_acc = take_acc;
-      ack_del = take_del;
       if (!we && latency < read_latency_min) read_latency_min = latency;
       if (!we && latency > read_latency_max) read_latency_max = latency;
       if (we && write_timing_strict && latency != 1) begin
@@ -1273,11 +1281,31 @@
         c.fidx = value[6:4];
         c.rec = value[27:8];
       end
-      if (kind == CMD_THRESHOLD) threshold_queue.push_back(c);
-      else place_queue.push_back(c);
+      place_queue.push_back(c);
     endfunction
 
-    function automatic void book_write(bit [11:0] addr, bit [31:0] data, longint ack_acc, longint ack_del);
+    // Threshold writes are placed by cycle. A write is executed after the edge that takes
+    // it, and before its acknowledgement only when no earlier command waits and nothing
+    // holds the commands. Otherwise a later read's acknowledgement bounds it.
+    function automatic void push_threshold(bit [31:0] value);
+      command_s c;
+      c = '{default: '0};
+      c.kind = CMD_THRESHOLD;
+      c.value = value;
+      c.taken_cycle = take_cycle;
+      c.executed_cycle = NEVER;
+      threshold_queue.push_back(c);
+    endfunction
+
+    function automatic void book_threshold(bit [31:0] value);
+      if (debug) $display("DBG threshold %0d taken at cycle %0d, acknowledged at %0d, commands idle %b", value, take_cycle, ack_cycle, commands_idle);
+      if (!commands_idle) return;
+      foreach (threshold_queue[i]) begin
+        if (threshold_queue[i].taken_cycle == take_cycle) threshold_queue[i].executed_cycle = ack_cycle;
+      end
+    endfunction
+
+    function automatic void book_write(bit [11:0] addr, bit [31:0] data, longint ack_acc);
       insert_outcome_e outcome;
       key_s k;
       if (addr >= ADDR_KEY0 && addr < ADDR_KEY0 + 4) begin
@@ -1285,7 +1313,7 @@
         push_place(CMD_KEY, int'(addr[1:0]), data, ack_acc);
       end else if (addr == ADDR_THRESHOLD) begin
         plan.threshold = data[3:0];
-        push_place(CMD_THRESHOLD, 0, data, ack_del);
+        book_threshold(data);
       end else if (addr >= ADDR_POLICY0 && addr < ADDR_POLICY0 + 16) begin
         plan.policy[addr[3:0]] = data;
         push_place(CMD_POLICY, int'(addr[3:0]), data, ack_acc);
@@ -1298,6 +1326,7 @@
         end
         outcome = plan.insert({ins_data[3], ins_data[2], ins_data[1], ins_data[0]}, data[3:0], data[6:4], data[27:8]);
         if (outcome != INSERT_REFUSED_INVALID) unconfirmed_inserts++;
+        commands_idle = 1'b0;
         push_place(CMD_INSERT, 0, data, ack_acc);
       end else if (addr == ADDR_FLOW_CLEAR) begin
         push_place(CMD_FLOW, int'(data[8:0]), data, ack_acc);
@@ -1308,6 +1337,7 @@
           status_low = data[0] ? (ram_fault ? 3 : 1) : 0;
           if (data[0]) bist_fail_expected = ram_fault ? 32'h0003_ffff : '0;
           status_low_known = data[0];
+          commands_idle = 1'b0;
         end
         if (data[2]) begin
           plan.status_refused_full = 1'b0;
@@ -1320,7 +1350,8 @@
 
     function automatic void book_fence();
       foreach (place_queue[i]) if (place_queue[i].fence == NEVER) place_queue[i].fence = acc_count;
-      foreach (threshold_queue[i]) if (threshold_queue[i].fence == NEVER) threshold_queue[i].fence = acc_count;
+      foreach (threshold_queue[i]) if (threshold_queue[i].executed_cycle == NEVER) threshold_queue[i].executed_cycle = ack_cycle;
+      commands_idle = 1'b1;
       while (pool_new.size() > 0) pool.push_back(pool_new.pop_front());
       insert_last = 1'b0;
       if (clear_pending && clear_until == NEVER) clear_until = cycle;
@@ -1329,17 +1360,15 @@
     task automatic reg_write(bit [11:0] addr, bit [31:0] data);
       bit [31:0] rdata;
       longint ack_acc;
-      longint ack_del;
       int latency;
-      rp_access(1'b1, addr, data, rdata, ack_acc, ack_del, latency);
-      book_write(addr, data, ack_acc, ack_del);
+      rp_access(1'b1, addr, data, rdata, ack_acc, latency);
+      book_write(addr, data, ack_acc);
     endtask
 
     task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
       longint ack_acc;
-      longint ack_del;
       int latency;
-      rp_access(1'b0, addr, '0, data, ack_acc, ack_del, latency);
+      rp_access(1'b0, addr, '0, data, ack_acc, latency);
       book_fence();
     endtask
 
@@ -1442,7 +1471,6 @@
     task automatic counter_clear(bit [31:0] value, bit idle);
       bit [31:0] rdata;
       longint ack_acc;
-      longint ack_del;
       int latency;
 
       if (unconfirmed_inserts > 1 || (unconfirmed_inserts == 1 && !insert_last)) begin
@@ -1456,8 +1484,8 @@
       clear_until = NEVER;
       clear_last = -1;
       clear_pending = 1'b1;
-      rp_access(1'b1, ADDR_CONTROL, value, rdata, ack_acc, ack_del, latency);
-      book_write(ADDR_CONTROL, value, ack_acc, ack_del);
+      rp_access(1'b1, ADDR_CONTROL, value, rdata, ack_acc, latency);
+      book_write(ADDR_CONTROL, value, ack_acc);
       if (idle) begin
         clear_from = take_cycle;
         clear_until = cycle;
@@ -1676,6 +1704,7 @@
       accepted.delete();
       place_queue.delete();
       threshold_queue.delete();
+      commands_idle = 1'b0;
       model.reset_all();
       plan.reset_all();
       for (int i = 0; i < 4; i++) ins_data[i] = '0;
@@ -2125,7 +2154,6 @@
       bit [31:0] previous;
       bit [31:0] data;
       longint ack_acc;
-      longint ack_del;
       int latency;
       realtime rise_time;
 
@@ -2136,7 +2164,7 @@
       @(posedge clk_rp);
       fork
         begin
-          rp_access(we, ADDR_POLICY0 + 12'd9, value, shared_rdata, ack_acc, ack_del, latency);
+          rp_access(we, ADDR_POLICY0 + 12'd9, value, shared_rdata, ack_acc, latency);
           shared_ack_time = $realtime - rp_hold_ns;
           shared_done = 1'b1;
         end
@@ -2177,7 +2205,6 @@
       bit [31:0] late;
       bit [31:0] data;
       longint ack_acc;
-      longint ack_del;
       int latency;
       bit [31:0] expected;
 
@@ -2187,7 +2214,7 @@
       reg_write(ADDR_CONTROL, 32'd2);
       for (int i = 0; i < waiting && i < 8; i++) begin
         values[8+i] = {random32()[31:1], 1'b0};
-        rp_access(1'b1, ADDR_POLICY0 + 12'(8 + i), values[8+i], rdata, ack_acc, ack_del, latency);
+        rp_access(1'b1, ADDR_POLICY0 + 12'(8 + i), values[8+i], rdata, ack_acc, latency);
       end
 
       // A ninth write finds the FIFO full and is held across the reset
@@ -2196,7 +2223,7 @@
       if (waiting > 8) begin
         fork
           begin
-            rp_access(1'b1, ADDR_POLICY0 + 12'd15, late, rdata, ack_acc, ack_del, latency);
+            rp_access(1'b1, ADDR_POLICY0 + 12'd15, late, rdata, ack_acc, latency);
             shared_done = 1'b1;
           end
         join_none
@@ -3144,6 +3171,102 @@
       fence();
     endtask
 
+    // Threshold write while a hit waits behind a group held at pe_
+    task automatic threshold_behind_held_group();
+      group_s held;
+      group_s waiting;
+      string misses [3];
+      record_s bravo;
+      record_s alpha;
+      longint first;
+      longint start;
+      longint shown;
+
+      note("threshold write against hits in flight: a hit waits behind a group held at pe_");
+      for (int t = 0; t < 16; t++) reg_write(ADDR_POLICY0 + 12'(t), (32'd16 << 13) | 32'd1);
+      for (int i = 0; i < 4; i++) reg_write(ADDR_KEY0 + 12'(i), random32());
+      reg_write(ADDR_THRESHOLD, 32'd1);
+      reg_write(ADDR_FLOW_CLEAR, 32'd40);
+      reg_write(ADDR_FLOW_CLEAR, 32'd41);
+      fence();
+
+      // Insert one field of record 5 and one of record 7
+      insert_data(text_of("ALPHA-0001"), TYPE_TEXT, 3'd0, 20'd5);
+      fence();
+      insert_data(text_of("BRAVO-0002"), TYPE_TEXT, 3'd1, 20'd7);
+      fence();
+      wait_inserts();
+
+      // Build a group of three misses and a hit, then a single hit
+      misses = '{"CHARLIE-0003", "DELTA-0004", "ECHO-0005"};
+      held.valid = 4'hf;
+      for (int l = 0; l < 3; l++) held.lane[l] = make_candidate(text_of(misses[l]), TYPE_TEXT, 9'd41);
+      held.lane[3] = make_candidate(text_of("BRAVO-0002"), TYPE_TEXT, 9'd41);
+      held.lane[3].tag = 1;
+      waiting.valid = 4'h1;
+      waiting.lane[0] = make_candidate(text_of("ALPHA-0001"), TYPE_TEXT, 9'd40);
+      waiting.lane[0].tag = 2;
+      flow_seq_next[40] = 16'd200;
+      flow_seq_known[40] = 1'b0;
+
+      // Stop pe_ready and send both transfers
+      trace.delete();
+      trace_on = 1'b1;
+      next_sample();
+      pe_ready_percent = 0;
+      first = acc_count;
+      start = cycle;
+      group_queue.push_back(held);
+      group_queue.push_back(waiting);
+      while (acc_count < first + 4 && cycle < start + 200) next_sample();
+      start = cycle;
+      while (acc_count < first + 5 && cycle < start + 200) next_sample();
+      note($sformatf("transfers of 4 and 1 candidates accepted in cycles 0 and %0d", cycle - start));
+
+      // Wait for the first group at pe_
+      while (last_valid == 4'h0 && cycle < start + 200) next_sample();
+      shown = cycle - start;
+      note($sformatf("group of flow 41 presented in cycle %0d with pe_valid %b, held", shown, last_valid));
+      if (last_valid != 4'hf) fail($sformatf("pe_valid %b for the held group, expected 1111", last_valid));
+
+      // Write the threshold behind the held group and fence it
+      while (cycle < start + 60) next_sample();
+      reg_write(ADDR_THRESHOLD, 32'd2);
+      note($sformatf("THRESHOLD 2 taken in cycle %0d and acknowledged in cycle %0d", take_cycle - start, ack_cycle - start));
+      fence();
+      note($sformatf("read of ID acknowledged in cycle %0d", ack_cycle - start));
+      while (cycle < start + 80) next_sample();
+      if (last_valid != 4'hf || accepted.size() != 5) fail("the held group changed or left pe_ before pe_ready rose");
+
+      // Release pe_ready and collect both hits
+      note($sformatf("pe_ready rises in cycle %0d", cycle - start));
+      pe_ready_percent = 100;
+      drain();
+      trace_on = 1'b0;
+      bravo = '{default: '0};
+      alpha = '{default: '0};
+      foreach (trace[i]) begin
+        if (trace[i].tag == 1) bravo = trace[i];
+        if (trace[i].tag == 2) alpha = trace[i];
+      end
+      note($sformatf("BRAVO-0002 delivered with pe_fmap %h pe_match %b, seq 200 (ALPHA-0001) with pe_fmap %h pe_match %b",
+                     bravo.fmap, bravo.match, alpha.fmap, alpha.match));
+
+      // Check both hits against the rule
+      if (bravo.tag != 1 || bravo.status != RESULT_HIT || bravo.rec != 20'd7 || bravo.fidx != 3'd1 || bravo.fmap != 8'h02 || bravo.match != 1'b1) begin
+        fail($sformatf("threshold write against hits in flight: BRAVO-0002, presented before the write, delivered with status %0d rec %h fidx %0d pe_fmap %h pe_match %b, expected a hit of record 7 field 1 with pe_fmap 02 and pe_match 1 (threshold 1)",
+                       bravo.status, bravo.rec, bravo.fidx, bravo.fmap, bravo.match));
+      end
+      if (alpha.tag != 2 || alpha.status != RESULT_HIT || alpha.rec != 20'd5 || alpha.fidx != 3'd0 || alpha.fmap != 8'h01 || alpha.match != 1'b0) begin
+        fail($sformatf("threshold write against hits in flight: seq 200 (ALPHA-0001), first presented after the write, delivered with status %0d rec %h fidx %0d pe_fmap %h pe_match %b, expected a hit of record 5 field 0 with pe_fmap 01 and pe_match 0 (threshold 2)",
+                       alpha.status, alpha.rec, alpha.fidx, alpha.fmap, alpha.match));
+      end
+
+      note($sformatf("check CNT_MATCHES against the %0d matches delivered", model.count_matches));
+      counter_check(ADDR_CNT_MATCHES);
+      next_rec = 8;
+    endtask
+
     task automatic test_config();
       bit [11:0] unlisted [10];
       key_s k;
@@ -3151,6 +3274,7 @@
       ident_s flow_fields [4];
       group_s g;
       bit [8:0] flow;
+      bit [3:0] threshold;
 
       wait_open();
       note("check the register map and reset values");
@@ -3200,6 +3324,7 @@
       k = classify('0, 4'd0, (32'd16 << 13) | 32'd1, saved_key);
       note($sformatf("type 0 zero bytes: valid %0d fp %h b1 %h b2 %h", k.valid, k.fp, k.b1, k.b2));
 
+      threshold_behind_held_group();
       configure(4'd2);
 
       note("extra policies for the edge rules: empty field, mod 97 and mod 11 on printable bytes, min above max");
@@ -3325,13 +3450,25 @@
       fence();
       core_cycles(60);
 
-      note("threshold changes with hits in flight");
+      note("threshold changes with hits in flight, every second one with hits held behind pe_ready");
       flow_span = 4;
       hit_percent = 90;
       for (int v = 0; v < 6; v++) begin
-        reg_write(ADDR_THRESHOLD, 32'(below(5)));
+        threshold = 4'((plan.threshold + 1 + below(4)) % 5);
+
+        // Fill the result FIFO and both output slots, and release them after the write
+        if (v % 2 == 1) begin
+          pe_ready_percent = 0;
+          core_cycles(10 + below(20));
+          reg_write(ADDR_THRESHOLD, {28'd0, threshold});
+          core_cycles(below(8));
+          pe_ready_percent = 60;
+        end else begin
+          reg_write(ADDR_THRESHOLD, {28'd0, threshold});
+        end
         core_cycles(20 + below(40));
       end
+      pe_ready_percent = 100;
       fence();
       core_cycles(40);
       drain();
--- a/tests/unit/top_cooc_tb.sv
+++ b/tests/unit/top_cooc_tb.sv
@@ -13,19 +13,18 @@
 
   typedef struct {
     result_t   result;
-    bit [62:0] lane;
+    bit [61:0] lane;
     int        due;
   } expected_s;
 
   logic                   clk;
   logic                   rst_n;
-  logic [3:0]             threshold;
   logic [LANES-1:0]       head_valid;
   result_t [LANES-1:0]    head;
   logic [2:0]             take;
   logic                   out_space;
   logic [LANES-1:0]       out_valid;
-  logic [LANES-1:0][62:0] out_lane;
+  logic [LANES-1:0][61:0] out_lane;
   logic                   test_select;
   logic                   test_ce;
   logic                   test_we;
@@ -48,7 +47,6 @@
     .clk         (clk),
     .rst_n       (rst_n),
     .scan_en     (1'b0),
-    .threshold   (threshold),
     .head_valid  (head_valid),
     .head        (head),
     .take        (take),
@@ -184,7 +182,7 @@
         end else begin
           expected.push_back('{result: result,
                                lane: expect_lane(result.flow, result.seq, result.ftype, result.status,
-                                                 result.rec, result.fidx, threshold),
+                                                 result.rec, result.fidx),
                                due: cycle + LATENCY});
         end
       end
@@ -236,7 +234,6 @@
     passes = 0;
     cycle = 0;
     rst_n = 1'b0;
-    threshold = 4'd0;
     head_valid = '0;
     head = '0;
     out_space = 1'b0;
@@ -266,11 +263,10 @@
     rst_n = 1'b1;
 
     for (int phase = 0; phase < PHASES; phase++) begin
-      threshold = 4'($urandom_range(0, 5));
       for (int count = 0; count < RESULTS_PER_PHASE; count++) begin
         stream.push_back(random_result(phase));
       end
-      $display("- phase %0d: threshold %0d, %0d results", phase, threshold, RESULTS_PER_PHASE);
+      $display("- phase %0d: %0d results", phase, RESULTS_PER_PHASE);
       run_phase(phase, (phase == PHASES - 1) ? 100 : 70);
     end
 
--- a/tests/unit/top_datapath_tb.sv
+++ b/tests/unit/top_datapath_tb.sv
@@ -84,8 +84,9 @@
   logic [2:0]                      take;
   logic                            out_space;
   logic [LANES-1:0]                retire_valid;
-  logic [LANES-1:0][62:0]          retire_lane;
+  logic [LANES-1:0][61:0]          retire_lane;
   logic [1:0][127:0]               flow_rdata;
+  logic [3:0]                      threshold;
   logic [3:0]                      pe_valid;
   logic                            pe_ready;
   logic [35:0]                     pe_flow;
@@ -104,7 +105,7 @@
 
   result_t   outcome [int];
   int        accepted_at [int];
-  bit [62:0] expected [$];
+  bit [61:0] expected [$];
   work_s     queue [PARTS][$];
   work_s     pipe [PARTS][$];
   int        credits [PARTS];
@@ -119,6 +120,16 @@
   int        latency_max;
   int        flow_pool [4];
 
+  // Presented groups
+  logic [3:0]  last_valid;
+  logic [61:0] last_lanes [LANES];
+  logic [3:0]  last_match;
+  logic        last_ready;
+  logic [3:0]  presented_threshold;
+  int          matches_due;
+  int          held_moves;
+  int          held_flips;
+
   // Insert flow
   bit        inserts_on;
   int        insert_percent;
@@ -239,7 +250,6 @@
     .clk         (clk),
     .rst_n       (rst_n),
     .scan_en     (1'b0),
-    .threshold   (4'd2),
     .head_valid  (head_valid),
     .head        (head),
     .take        (take),
@@ -262,6 +272,7 @@
     .in_valid      (retire_valid),
     .in_lane       (retire_lane),
     .in_space      (out_space),
+    .threshold     (threshold),
     .pe_valid      (pe_valid),
     .pe_ready      (pe_ready),
     .pe_flow       (pe_flow),
@@ -286,9 +297,9 @@
     forever #5 clk = !clk;
   end
 
-  function automatic bit [62:0] lane_at(input int lane);
+  function automatic bit [61:0] lane_at(input int lane);
     return {pe_flow[9*lane +: 9], pe_seq[16*lane +: 16], pe_type[4*lane +: 4], pe_status[2*lane +: 2],
-            pe_rec[20*lane +: 20], pe_fidx[3*lane +: 3], pe_match[lane], pe_fmap[8*lane +: 8]};
+            pe_rec[20*lane +: 20], pe_fidx[3*lane +: 3], pe_fmap[8*lane +: 8]};
   endfunction
 
   // Offer a group of random lanes to the extractor port
@@ -320,7 +331,7 @@
           outcome[seq] = result;
           accepted_at[seq] = cycle + 1;
           expected.push_back(expect_lane(result.flow, result.seq, result.ftype, result.status, result.rec,
-                                         result.fidx, 4'd2));
+                                         result.fidx));
         end
       end
       next_seq += 4;
@@ -542,12 +553,46 @@
 
   // Check every delivered result, its order and its latency
   task automatic check_outputs(input bit exact_latency);
+
+    // Check the held group
+    if (!last_ready && last_valid != '0) begin
+      if (pe_valid !== last_valid) begin
+        $error("cycle %0d: pe_valid changed while pe_ready was low", cycle);
+        errors++;
+      end
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (last_valid[lane] && (lane_at(lane) !== last_lanes[lane] || pe_match[lane] !== last_match[lane])) begin
+          $error("cycle %0d lane %0d: result or pe_match changed while pe_ready was low", cycle, lane);
+          errors++;
+        end
+      end
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      last_lanes[lane] = lane_at(lane);
+    end
+
+    // Take the threshold of a newly presented group
+    // The edge that presents a group samples the threshold driven before this check.
+    if (pe_valid != '0 && (last_ready || last_valid == '0)) begin
+      presented_threshold = threshold;
+    end
+    last_match = pe_match;
+    last_valid = pe_valid;
+    last_ready = pe_ready;
+
+    // Check the match count of the group delivered at the last edge
+    if (int'(count_matches) != matches_due) begin
+      $error("cycle %0d: count_matches %0d after %0d matches were delivered", cycle, count_matches, matches_due);
+      errors++;
+    end
+    matches_due = 0;
+
     if (!pe_ready) begin
       return;
     end
     for (int lane = 0; lane < LANES; lane++) begin
       if (pe_valid[lane]) begin
-        bit [62:0] want;
+        bit [61:0] want;
         int        latency;
         if (expected.size() == 0) begin
           $error("cycle %0d lane %0d: unexpected result", cycle, lane);
@@ -559,6 +604,12 @@
           $error("cycle %0d lane %0d: got %h, expected %h", cycle, lane, lane_at(lane), want);
           errors++;
         end
+        if (pe_match[lane] !== lane_match(want, presented_threshold)) begin
+          $error("cycle %0d lane %0d: pe_match %b, expected %b at threshold %0d (weight %0d)", cycle, lane,
+                 pe_match[lane], lane_match(want, presented_threshold), presented_threshold, weight(want[7:0]));
+          errors++;
+        end
+        matches_due += int'(pe_match[lane] === 1'b1);
         latency = cycle - accepted_at[int'(pe_seq[16*lane +: 16])];
         latency_min = (latency < latency_min) ? latency : latency_min;
         latency_max = (latency > latency_max) ? latency : latency_max;
@@ -580,6 +631,27 @@
     end
   endtask
 
+  // Move the threshold, mostly while a group is held
+  task automatic move_threshold();
+    logic [3:0] moved;
+    bit         held;
+    held = pe_valid != '0 && !pe_ready;
+    if ($urandom_range(0, 99) >= (held ? 30 : 4)) begin
+      return;
+    end
+    moved = 4'($urandom_range(0, 8));
+    if (held && moved != threshold) begin
+      held_moves++;
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (pe_valid[lane] && lane_match(lane_at(lane), moved) != pe_match[lane]) begin
+          held_flips++;
+          break;
+        end
+      end
+    end
+    threshold = moved;
+  endtask
+
   // Sample takes at the edge
   always @(posedge clk) begin
     if (pass_valid && pass_take) begin
@@ -632,6 +704,9 @@
       check_outputs(exact);
       check_ingress_idle();
       check_inserts();
+      if (hits && ready_percent < 100) begin
+        move_threshold();
+      end
       // Raise passes amid groups
       // A pass raised near either end of the phase has no group to wait behind and goes alone at once.
       inserts_on = offered >= 8 && offered + 2 * PASS_WAIT < GROUPS_PER_PHASE && inserts_percent != 0;
@@ -702,6 +777,14 @@
     rst_n = 1'b0;
     open = 1'b0;
     pe_ready = 1'b1;
+    threshold = 4'd2;
+    last_valid = '0;
+    last_match = '0;
+    last_ready = 1'b1;
+    presented_threshold = '0;
+    matches_due = 0;
+    held_moves = 0;
+    held_flips = 0;
     ex_valid = '0;
     ex_data = '0;
     ex_type = '0;
@@ -774,6 +857,12 @@
       $error("an insert case was never reached");
       errors++;
     end
+    $display("- threshold moved %0d times under a held group, %0d of them against its match", held_moves,
+             held_flips);
+    if (held_flips == 0) begin
+      $error("no threshold move reached a held group");
+      errors++;
+    end
     if (errors == 0) begin
       $display("PASS top_datapath_tb");
     end else begin
--- a/tests/unit/top_flow_model.sv
+++ b/tests/unit/top_flow_model.sv
@@ -79,17 +79,19 @@
   endfunction
 
   // Expected output lane of one result, following the result format
-  function automatic bit [62:0] expect_lane(input bit [8:0] flow, input bit [15:0] seq, input bit [3:0] ftype,
-                                            input bit [1:0] status, input bit [19:0] rec, input bit [2:0] fidx,
-                                            input bit [3:0] threshold);
+  function automatic bit [61:0] expect_lane(input bit [8:0] flow, input bit [15:0] seq, input bit [3:0] ftype,
+                                            input bit [1:0] status, input bit [19:0] rec, input bit [2:0] fidx);
     bit [7:0] bitmap;
-    bit       match;
     if (status == 2'd2) begin
       bitmap = apply_hit(int'(flow), rec, fidx);
-      match = (threshold != 0) && (weight(bitmap) >= int'(threshold));
-      return {flow, seq, ftype, status, rec, fidx, match, bitmap};
+      return {flow, seq, ftype, status, rec, fidx, bitmap};
     end
-    return {flow, seq, ftype, status, 20'd0, 3'd0, 1'b0, 8'd0};
+    return {flow, seq, ftype, status, 20'd0, 3'd0, 8'd0};
+  endfunction
+
+  // Match of one output lane against a threshold
+  function automatic bit lane_match(input bit [61:0] lane, input bit [3:0] threshold);
+    return lane[32:31] == 2'd2 && threshold != 0 && weight(lane[7:0]) >= int'(threshold);
   endfunction
 
   // Stored form of one row, slot 0 in the low bits
--- a/tests/unit/top_retire_tb.sv
+++ b/tests/unit/top_retire_tb.sv
@@ -25,7 +25,7 @@
   logic [2:0]                      take;
   logic                            out_space;
   logic [LANES-1:0]                retire_valid;
-  logic [LANES-1:0][62:0]          retire_lane;
+  logic [LANES-1:0][61:0]          retire_lane;
   logic [1:0][127:0]               flow_rdata;
   logic [3:0]                      pe_valid;
   logic                            pe_ready;
@@ -56,7 +56,7 @@
   int        passes;
   int        phase_passes;
   int        take_delay;
-  bit [62:0] expected [$];
+  bit [61:0] expected [$];
   int        credits [PARTS];
   int        returned [PARTS];
   int        counted_back [PARTS];
@@ -70,8 +70,13 @@
   int        phase_delivered;
   int        flow_pool [6];
   logic [3:0] last_valid;
-  logic [62:0] last_lanes [LANES];
+  logic [61:0] last_lanes [LANES];
+  logic [3:0] last_match;
   logic       last_ready;
+  logic [3:0] presented_threshold;
+  int         matches_due;
+  int         held_moves;
+  int         held_flips;
 
   reorder u_reorder (
     .clk           (clk),
@@ -102,7 +107,6 @@
     .clk         (clk),
     .rst_n       (rst_n),
     .scan_en     (1'b0),
-    .threshold   (threshold),
     .head_valid  (head_valid),
     .head        (head),
     .take        (take),
@@ -125,6 +129,7 @@
     .in_valid      (retire_valid),
     .in_lane       (retire_lane),
     .in_space      (out_space),
+    .threshold     (threshold),
     .pe_valid      (pe_valid),
     .pe_ready      (pe_ready),
     .pe_flow       (pe_flow),
@@ -171,9 +176,9 @@
     return result;
   endfunction
 
-  function automatic bit [62:0] lane_at(input int lane);
+  function automatic bit [61:0] lane_at(input int lane);
     return {pe_flow[9*lane +: 9], pe_seq[16*lane +: 16], pe_type[4*lane +: 4], pe_status[2*lane +: 2],
-            pe_rec[20*lane +: 20], pe_fidx[3*lane +: 3], pe_match[lane], pe_fmap[8*lane +: 8]};
+            pe_rec[20*lane +: 20], pe_fidx[3*lane +: 3], pe_fmap[8*lane +: 8]};
   endfunction
 
   // Drive the partitions' result registers against their credits
@@ -215,8 +220,26 @@
           $error("cycle %0d lane %0d: result changed while pe_ready was low", cycle, lane);
           errors++;
         end
+        if (last_valid[lane] && pe_match[lane] !== last_match[lane]) begin
+          $error("cycle %0d lane %0d: pe_match changed from %b while pe_ready was low", cycle, lane,
+                 last_match[lane]);
+          errors++;
+        end
       end
     end
+
+    // Take the threshold of a newly presented group
+    // The edge that presents a group samples the threshold driven before this check.
+    if (pe_valid != '0 && (last_ready || last_valid == '0)) begin
+      presented_threshold = threshold;
+    end
+
+    // Check the match count of the group delivered at the last edge
+    if (int'(count_matches) != matches_due) begin
+      $error("cycle %0d: count_matches %0d after %0d matches were delivered", cycle, count_matches, matches_due);
+      errors++;
+    end
+    matches_due = 0;
     for (int lane = 0; lane < LANES; lane++) begin
       last_lanes[lane] = lane_at(lane);
       if (!pe_valid[lane]) begin
@@ -226,6 +249,7 @@
         errors++;
       end
     end
+    last_match = pe_match;
     last_valid = pe_valid;
     last_ready = pe_ready;
     counted[0] += int'(count_results);
@@ -241,18 +265,24 @@
           $error("cycle %0d lane %0d: unexpected result", cycle, lane);
           errors++;
         end else begin
-          bit [62:0] want;
+          bit [61:0] want;
           want = expected.pop_front();
           if (lane_at(lane) !== want) begin
             $error("cycle %0d lane %0d: got %h, expected %h", cycle, lane, lane_at(lane), want);
             errors++;
           end
+          if (pe_match[lane] !== lane_match(want, presented_threshold)) begin
+            $error("cycle %0d lane %0d: pe_match %b, expected %b at threshold %0d (weight %0d)", cycle, lane,
+                   pe_match[lane], lane_match(want, presented_threshold), presented_threshold, weight(want[7:0]));
+            errors++;
+          end
+          matches_due += int'(pe_match[lane] === 1'b1);
           delivered++;
           phase_delivered++;
           wanted[0]++;
-          wanted[1] += int'(want[33:32] == STATUS_HIT);
-          wanted[2] += int'(want[8]);
-          wanted[3] += int'(want[33:32] == STATUS_INVALID);
+          wanted[1] += int'(want[32:31] == STATUS_HIT);
+          wanted[2] += int'(pe_match[lane] === 1'b1);
+          wanted[3] += int'(want[32:31] == STATUS_INVALID);
           if (first_delivery < 0) begin
             first_delivery = cycle;
           end
@@ -298,8 +328,30 @@
     return reorder_idle && cooc_idle && egress_idle;
   endfunction
 
+  // Move the threshold, mostly while a group is held
+  task automatic move_threshold();
+    logic [3:0] moved;
+    bit         held;
+    held = pe_valid != '0 && !pe_ready;
+    if ($urandom_range(0, 99) >= (held ? 30 : 4)) begin
+      return;
+    end
+    moved = 4'($urandom_range(0, 8));
+    if (held && moved != threshold) begin
+      held_moves++;
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (pe_valid[lane] && lane_match(lane_at(lane), moved) != pe_match[lane]) begin
+          held_flips++;
+          break;
+        end
+      end
+    end
+    threshold = moved;
+  endtask
+
   task automatic run_phase(input int phase, input bit no_hits, input int send_percent, input int ready_percent);
     int remaining;
+    bit moving;
     first_delivery = -1;
     phase_delivered = 0;
     phase_passes = 0;
@@ -331,11 +383,15 @@
         clear_flow(int'(result.flow));
       end else begin
         expected.push_back(expect_lane(result.flow, result.seq, result.ftype, result.status, result.rec,
-                                       result.fidx, threshold));
+                                       result.fidx));
       end
     end
+    moving = !no_hits && ready_percent < 100;
     $display("- phase %0d: threshold %0d, sends %0d%%, pe_ready %0d%%", phase, threshold, send_percent,
              ready_percent);
+    if (moving) begin
+      $display("- phase %0d: threshold moves", phase);
+    end
     do begin
       @(negedge clk);
       cycle++;
@@ -346,6 +402,9 @@
       end
       check_outputs();
       check_inserts();
+      if (moving) begin
+        move_threshold();
+      end
       drive_partitions(send_percent);
       remaining = 0;
       for (int part = 0; part < PARTS; part++) begin
@@ -371,7 +430,12 @@
     counted = '{0, 0, 0, 0};
     wanted = '{0, 0, 0, 0};
     last_valid = '0;
+    last_match = '0;
     last_ready = 1'b1;
+    presented_threshold = '0;
+    matches_due = 0;
+    held_moves = 0;
+    held_flips = 0;
     rst_n = 1'b0;
     threshold = 4'd0;
     pe_ready = 1'b1;
@@ -426,6 +490,12 @@
       errors++;
     end
     $display("- %0d results delivered, counts %p, %0d passes", delivered, counted, passes);
+    $display("- threshold moved %0d times under a held group, %0d of them against its match", held_moves,
+             held_flips);
+    if (held_flips == 0) begin
+      $error("no threshold move reached a held group");
+      errors++;
+    end
     if (passes_due.size() != 0) begin
       $error("%0d passes never reached the insert register", passes_due.size());
       errors++;
