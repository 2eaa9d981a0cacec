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
--- a/tb/apus_edm_tb.sv
+++ b/tb/apus_edm_tb.sv
@@ -51,6 +51,7 @@
   localparam int TRAFFIC_VICTIM = 5;
   localparam int TRAFFIC_AIMED = 6;
   localparam int TRAFFIC_WATCH = 7;
+  localparam int TRAFFIC_STEPS = 8;
 
   localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
 
@@ -271,6 +272,9 @@
   bit [8:0] watch_flow = '0;
   int free_interval = 0;
   ident_s aimed [$];
+  ident_s step_match [2];
+  ident_s step_single;
+  bit [8:0] step_flows [2];
   bit [15:0] flow_seq_next [512];
   bit [15:0] flow_seq_seen [512];
   bit flow_seq_known [512];
@@ -355,6 +359,19 @@
   realtime shared_ack_time = 0.0;
   bit [31:0] shared_rdata = '0;
 
+  // Counter clear history, by delivery cycle
+  localparam int CLEAR_LOG_CYCLES = 8192;
+  bit clear_pending = 1'b0;
+  longint clear_base = 0;
+  longint clear_from = 0;
+  longint clear_until = NEVER;
+  longint clear_last = 0;
+  int clear_log [4][CLEAR_LOG_CYCLES];
+
+  // Inserts not yet seen in the counters
+  int unconfirmed_inserts = 0;
+  bit insert_last = 1'b0;
+
   // Bench procedures are class methods so that the simulator compiles each
   // once instead of copying it into every caller
   class bench_steps;
@@ -735,6 +752,43 @@
             g.lane[below(4)] = other;
           end
         end
+        TRAFFIC_STEPS: begin
+          candidate_s hit;
+          bit [127:0] data;
+          bit [8:0] flow;
+          int kind;
+
+          // Give every group a hit and an invalid field. The hits of a group share one
+          // flow and record, so they merge, and the groups take the two flow-table
+          // macros in turn, which keeps a result in every cycle. Even groups carry
+          // fields of a record that matches and odd groups a field that never does.
+          g.valid = 4'hf;
+          for (int l = 0; l < 4; l++) g.lane[l] = valid_miss(random_flow());
+          lane = below(4);
+          if (traffic_count % 2 == 0) begin
+            hit = make_candidate(render(step_match[0], 1), step_match[0].ftype, step_flows[0]);
+          end else begin
+            hit = make_candidate(render(step_single, 1), step_single.ftype, step_flows[1]);
+          end
+          g.lane[lane] = hit;
+          data = random_bytes();
+          flow = random_flow();
+          g.lane[(lane + 1) % 4] = make_candidate(data, TYPE_OFF, flow);
+          for (int l = 2; l < 4; l++) begin
+            kind = below(3);
+            if (kind == 0 && traffic_count % 2 == 0) begin
+              hit = make_candidate(render(step_match[1], 1), step_match[1].ftype, step_flows[0]);
+              g.lane[(lane + l) % 4] = hit;
+            end else if (kind == 0) begin
+              hit = make_candidate(render(step_single, 1), step_single.ftype, step_flows[1]);
+              g.lane[(lane + l) % 4] = hit;
+            end else if (kind == 1) begin
+              data = random_bytes();
+              flow = random_flow();
+              g.lane[(lane + l) % 4] = make_candidate(data, TYPE_OFF, flow);
+            end
+          end
+        end
         TRAFFIC_WATCH: begin
           g.valid = 4'hf;
           g.lane[0] = make_candidate(render(victim, 1), victim.ftype, watch_flow);
@@ -749,7 +803,8 @@
       // Leave a free place for a hash pass at a fixed interval. Virus groups with
       // hits are even, so the free place never drops a hit.
       if (free_interval > 0 && traffic_count % free_interval == free_interval - 1) begin
-        lane = (traffic == TRAFFIC_WATCH) ? 2 + below(2) : below(4);
+        if (traffic == TRAFFIC_STEPS) lane = (lane + 2 + below(2)) % 4;
+        else lane = (traffic == TRAFFIC_WATCH) ? 2 + below(2) : below(4);
         g.valid[lane] = 1'b0;
       end
       traffic_count++;
@@ -1060,6 +1115,7 @@
       if (status == RESULT_HIT) model.count_hits++;
       if (status == RESULT_INVALID) model.count_invalid++;
       if (match === 1'b1) model.count_matches++;
+      if (clear_pending) log_delivery(status, match);
 
       if (trace_on) trace.push_back('{tag: c.tag, status: status, rec: rec, fidx: fidx, match: match, fmap: fmap});
     endfunction
@@ -1241,6 +1297,7 @@
           pass_fps.push_back(k.fp);
         end
         outcome = plan.insert({ins_data[3], ins_data[2], ins_data[1], ins_data[0]}, data[3:0], data[6:4], data[27:8]);
+        if (outcome != INSERT_REFUSED_INVALID) unconfirmed_inserts++;
         push_place(CMD_INSERT, 0, data, ack_acc);
       end else if (addr == ADDR_FLOW_CLEAR) begin
         push_place(CMD_FLOW, int'(data[8:0]), data, ack_acc);
@@ -1256,13 +1313,17 @@
           plan.status_refused_full = 1'b0;
           plan.status_refused_invalid = 1'b0;
         end
+        if (data[3]) plan.clear_counters();
       end
+      insert_last = addr == ADDR_INS_GO;
     endfunction
 
     function automatic void book_fence();
       foreach (place_queue[i]) if (place_queue[i].fence == NEVER) place_queue[i].fence = acc_count;
       foreach (threshold_queue[i]) if (threshold_queue[i].fence == NEVER) threshold_queue[i].fence = acc_count;
       while (pool_new.size() > 0) pool.push_back(pool_new.pop_front());
+      insert_last = 1'b0;
+      if (clear_pending && clear_until == NEVER) clear_until = cycle;
     endfunction
 
     task automatic reg_write(bit [11:0] addr, bit [31:0] data);
@@ -1303,6 +1364,35 @@
       reg_check(ADDR_ID);
     endtask
 
+    // Log a delivery for the clear
+    function automatic void log_delivery(logic [1:0] status, logic match);
+      longint slot;
+      slot = cycle - clear_base;
+      if (slot < 0 || slot >= CLEAR_LOG_CYCLES) begin
+        fail("a result fell outside the counter clear's log");
+        return;
+      end
+      clear_log[0][slot]++;
+      if (status == RESULT_HIT) clear_log[1][slot]++;
+      if (match === 1'b1) clear_log[2][slot]++;
+      if (status == RESULT_INVALID) clear_log[3][slot]++;
+      if (slot > clear_last) clear_last = slot;
+    endfunction
+
+    // Sum one counter's deliveries from cycle from up to cycle to
+    function automatic bit [31:0] logged(int index, longint from, longint to);
+      bit [31:0] sum;
+      longint first;
+      longint last;
+      sum = '0;
+      first = from - clear_base;
+      last = to - clear_base - 1;
+      if (first < 0) first = 0;
+      if (last > clear_last) last = clear_last;
+      for (longint slot = first; slot <= last; slot++) sum += 32'(clear_log[index][slot]);
+      return sum;
+    endfunction
+
     // Counter of delivered results, sampled somewhere between request and acknowledgement
     function automatic bit [31:0] result_count(bit [11:0] addr);
       case (addr)
@@ -1317,9 +1407,21 @@
       bit [31:0] low;
       bit [31:0] high;
       bit [31:0] data;
-      low = result_count(addr);
-      reg_read(addr, data);
-      high = result_count(addr);
+      longint request;
+      int index;
+
+      // With a clear pending, bound the value over every cycle the clear can have taken
+      if (clear_pending) begin
+        index = int'(addr - ADDR_CNT_LOOKUPS);
+        request = cycle;
+        reg_read(addr, data);
+        low = (clear_until <= request) ? logged(index, clear_until, request) : 32'd0;
+        high = logged(index, clear_from, cycle + 1);
+      end else begin
+        low = result_count(addr);
+        reg_read(addr, data);
+        high = result_count(addr);
+      end
       if (data < low || data > high) fail($sformatf("counter %h reads %0d, expected %0d to %0d", addr, data, low, high));
     endtask
 
@@ -1333,6 +1435,123 @@
       end
     endtask
 
+    // Clear the counters through CONTROL
+    // With idle set nothing waits ahead of the write, so the clear takes effect between
+    // the edge that takes it and its acknowledgement. Otherwise it takes effect before
+    // the next read.
+    task automatic counter_clear(bit [31:0] value, bit idle);
+      bit [31:0] rdata;
+      longint ack_acc;
+      longint ack_del;
+      int latency;
+
+      if (unconfirmed_inserts > 1 || (unconfirmed_inserts == 1 && !insert_last)) begin
+        fail("counter clear behind an insert whose outcome can fall on either side of it");
+      end
+      for (int index = 0; index < 4; index++) begin
+        for (int slot = 0; slot < CLEAR_LOG_CYCLES; slot++) clear_log[index][slot] = 0;
+      end
+      clear_base = cycle;
+      clear_from = cycle;
+      clear_until = NEVER;
+      clear_last = -1;
+      clear_pending = 1'b1;
+      rp_access(1'b1, ADDR_CONTROL, value, rdata, ack_acc, ack_del, latency);
+      book_write(ADDR_CONTROL, value, ack_acc, ack_del);
+      if (idle) begin
+        clear_from = take_cycle;
+        clear_until = cycle;
+      end
+    endtask
+
+    // Check every counter after a clear
+    // Traffic stops first, so the four result counters must agree on one cycle of the
+    // clear's window. An insert counter may lag its count but never pass it.
+    task automatic check_cleared(string what, bit stepping = 1'b0);
+      bit [31:0] data [4];
+      bit [31:0] expected;
+      bit [31:0] done;
+      bit [31:0] refused;
+      string names [4];
+      longint last;
+      longint first_fit;
+      longint fits;
+      longint guess;
+      bit fit;
+
+      names = '{"CNT_LOOKUPS", "CNT_HITS", "CNT_MATCHES", "CNT_INVALID"};
+      drain();
+      for (int index = 0; index < 4; index++) reg_read(ADDR_CNT_LOOKUPS + 12'(index), data[index]);
+      last = (clear_until < cycle) ? clear_until : cycle;
+
+      // Find the clear's cycle
+      first_fit = -1;
+      fits = 0;
+      guess = -1;
+      for (longint clear_cycle = clear_from; clear_cycle <= last; clear_cycle++) begin
+        fit = 1'b1;
+        for (int index = 0; index < 4; index++) begin
+          if (logged(index, clear_cycle, cycle + 1) != data[index]) fit = 1'b0;
+        end
+        if (fit && first_fit < 0) first_fit = clear_cycle;
+        if (fit) fits++;
+        if (guess < 0 && logged(0, clear_cycle, cycle + 1) == data[0]) guess = clear_cycle;
+      end
+      if (first_fit >= 0) begin
+        note($sformatf("%s: the counters fit a clear in cycle %0d to %0d of the window %0d to %0d",
+                       what, first_fit, first_fit + fits - 1, clear_from, last));
+
+        // Require steps at both edges of the clear, matches at one
+        if (stepping) begin
+          note($sformatf("%s: results delivered at the edge before the clear's cycle and at its first edge: lookups %0d and %0d, hits %0d and %0d, matches %0d and %0d, invalid %0d and %0d",
+                         what, logged(0, first_fit - 1, first_fit), logged(0, first_fit, first_fit + 1),
+                         logged(1, first_fit - 1, first_fit), logged(1, first_fit, first_fit + 1),
+                         logged(2, first_fit - 1, first_fit), logged(2, first_fit, first_fit + 1),
+                         logged(3, first_fit - 1, first_fit), logged(3, first_fit, first_fit + 1)));
+          if (fits != 1) fail($sformatf("%s: the counters fit %0d cycles for the clear, so some cycle had no result", what, fits));
+          for (int index = 0; index < 4; index++) begin
+            if (logged(index, first_fit - 1, first_fit + 1) == 0 ||
+                (index != 2 && (logged(index, first_fit - 1, first_fit) == 0 || logged(index, first_fit, first_fit + 1) == 0))) begin
+              fail($sformatf("%s: %s did not step around the clear's cycle", what, names[index]));
+            end
+          end
+        end
+      end else if (guess < 0) begin
+        fail($sformatf("%s: CNT_LOOKUPS reads %0d, expected %0d to %0d for a clear in cycle %0d to %0d",
+                       what, data[0], logged(0, last, cycle + 1), logged(0, clear_from, cycle + 1), clear_from, last));
+      end else begin
+        for (int index = 1; index < 4; index++) begin
+          expected = logged(index, guess, cycle + 1);
+          if (data[index] != expected) begin
+            fail($sformatf("%s: %s reads %0d, expected %0d for the clear in cycle %0d that CNT_LOOKUPS shows",
+                           what, names[index], data[index], expected, guess));
+          end
+        end
+      end
+      model.count_lookups = data[0];
+      model.count_hits = data[1];
+      model.count_matches = data[2];
+      model.count_invalid = data[3];
+      clear_pending = 1'b0;
+
+      // Insert counters
+      for (int tries = 0; tries < 30; tries++) begin
+        reg_read(ADDR_CNT_INS_DONE, done);
+        reg_read(ADDR_CNT_INS_REFUSED, refused);
+        if (done > plan.count_ins_done || refused > plan.count_ins_refused) break;
+        if (done == plan.count_ins_done && refused == plan.count_ins_refused) break;
+        core_cycles(40);
+      end
+      if (done != plan.count_ins_done || refused != plan.count_ins_refused) begin
+        fail($sformatf("%s: CNT_INS_DONE %0d and CNT_INS_REFUSED %0d, expected %0d and %0d",
+                       what, done, refused, plan.count_ins_done, plan.count_ins_refused));
+      end
+      note($sformatf("%s: %0d lookups, %0d hits, %0d matches, %0d invalid, %0d inserts done and %0d refused since the clear",
+                     what, data[0], data[1], data[2], data[3], done, refused));
+      plan.decide_inserts();
+      unconfirmed_inserts = 0;
+    endtask
+
     // Insert through INS_DATA and INS_GO, writing only words that change
     task automatic insert_data(bit [127:0] data, bit [3:0] ftype, bit [2:0] fidx, bit [19:0] rec);
       for (int i = 0; i < 4; i++) begin
@@ -1419,7 +1638,11 @@
       for (int tries = 0; tries < 60; tries++) begin
         reg_read(ADDR_CNT_INS_DONE, done);
         reg_read(ADDR_CNT_INS_REFUSED, refused);
-        if (done == plan.count_ins_done && refused == plan.count_ins_refused) return;
+        if (done == plan.count_ins_done && refused == plan.count_ins_refused) begin
+          plan.decide_inserts();
+          unconfirmed_inserts = 0;
+          return;
+        end
         core_cycles(40);
       end
       fail($sformatf("CNT_INS_DONE %0d and CNT_INS_REFUSED %0d, expected %0d and %0d",
@@ -1459,6 +1682,8 @@
       for (int f = 0; f < 512; f++) flow_seq_known[f] = 1'b0;
       status_low = 0;
       status_low_known = 1'b1;
+      unconfirmed_inserts = 0;
+      insert_last = 1'b0;
       last_valid = '0;
       core_reopen_wait = 1'b1;
       core_rise_cycle = cycle;
@@ -1612,6 +1837,7 @@
         "table": return 60000.0;
         "resets": return 60000.0;
         "bist": return 60000.0;
+        "config": return 60000.0;
         default: return 40000.0;
       endcase
     endfunction
@@ -2087,6 +2313,60 @@
       reset_with_fifo(1'b0, 1'b1, 9);
       drain();
       settle();
+
+      // Counter clear as the first command after each reset
+      load_records(12);
+      settle();
+      clear_after_reset(1'b0, 1'b1);
+      clear_after_reset(1'b1, 1'b0);
+      core_reset_checks();
+      clear_after_reset(1'b1, 1'b1);
+      core_reset_checks();
+    endtask
+
+    // Clear the counters as the first command after a reset
+    // After rst_rp_n alone the request is presented while the reset is low, so the port
+    // takes it as it opens while the core counts on. After rst_n it follows the first
+    // results.
+    task automatic clear_after_reset(bit core, bit port);
+      string which;
+      longint rise;
+
+      which = core ? (port ? "rst_n and rst_rp_n" : "rst_n") : "rst_rp_n";
+      note($sformatf("counter clear as the first command after %s", which));
+      hit_percent = 60;
+      traffic = TRAFFIC_RANDOM;
+      core_cycles(40);
+      wait_inserts();
+      reset_fall(core, port);
+      port_cycles(4);
+      shared_done = 1'b0;
+      if (!core) begin
+        fork
+          begin
+            counter_clear(32'd8, 1'b0);
+            shared_done = 1'b1;
+          end
+        join_none
+      end
+      port_cycles(4);
+      #(0.3 + 0.1 * below(30));
+      reset_rise(core, port);
+      rise = cycle;
+
+      // No port takes the write before its logic leaves reset, and nothing waits ahead of it
+      if (core) begin
+        wait_open();
+        core_cycles(40);
+        counter_clear(32'd8, 1'b1);
+      end else begin
+        while (!shared_done) port_cycles(1);
+        clear_from = rise;
+        clear_until = cycle;
+      end
+      core_cycles(60);
+      check_cleared($sformatf("after %s", which));
+      hit_percent = 50;
     endtask
 
     // BIST against a stuck-at-one bit in every macro
@@ -2541,6 +2821,59 @@
       note("STATUS bit 2 and CNT_INS_REFUSED count the refusal");
       status_check();
       lookup_all(pool, "stored");
+      clear_behind_refusal();
+    endtask
+
+    // Clear the counters right behind an insert that a full stash refuses
+    // The refusal is decided after the clear has been executed, so it counts after it.
+    task automatic clear_behind_refusal();
+      ident_s id;
+      key_s k;
+      bit [31:0] data;
+      bit [31:0] previous;
+      bit [31:0] first;
+      bit found;
+      int reads;
+
+      note("counter clear right behind an insert refused on a full stash, under lookups on every lane");
+      reg_write(ADDR_CONTROL, 32'd4);
+      wait_inserts();
+      status_check();
+      found = 1'b0;
+      for (int tries = 0; tries < 400 && !found; tries++) begin
+        id = make_crowded(TYPE_PIN);
+        k = plan.key_of(render(id, 0), id.ftype);
+        found = plan.free_slot(k.b1) < 0 && plan.free_slot(k.b2) < 0;
+      end
+      if (!found || plan.stash_used() != STASH_ENTRIES) fail("no refused insert to put ahead of the clear");
+
+      traffic = TRAFFIC_RANDOM;
+      core_cycles(40);
+      insert_ident(id, 3'd5, 20'(next_rec));
+      next_rec++;
+      counter_clear(32'd8, 1'b0);
+
+      // Read CNT_INS_REFUSED until it counts the refusal
+      previous = '0;
+      first = '0;
+      reads = 0;
+      do begin
+        reg_read(ADDR_CNT_INS_REFUSED, data);
+        if (reads == 0) first = data;
+        if (data > plan.count_ins_refused || data < previous) begin
+          fail($sformatf("CNT_INS_REFUSED reads %0d after %0d, expected at most %0d", data, previous, plan.count_ins_refused));
+        end
+        previous = data;
+        reads++;
+      end while (data != plan.count_ins_refused && reads < 40);
+      note($sformatf("CNT_INS_REFUSED reads %0d first and %0d after %0d reads", first, data, reads));
+      if (data != plan.count_ins_refused) begin
+        fail($sformatf("CNT_INS_REFUSED reads %0d after the clear, expected %0d", data, plan.count_ins_refused));
+      end
+      status_check();
+      core_cycles(40);
+      check_cleared("behind a refused insert");
+      status_check();
     endtask
 
     // Insert a field and follow its INS_GO at once with a policy write that
@@ -3034,6 +3367,133 @@
       pool.delete();
       split_fingerprints();
       check_counters();
+      test_counter_clear();
+    endtask
+
+    // Read every counter at a quiet point
+    task automatic check_quiet_counters(bit nonzero);
+      bit [31:0] data;
+      bit [31:0] expected [6];
+      expected = '{model.count_lookups, model.count_hits, model.count_matches, model.count_invalid,
+                   plan.count_ins_done, plan.count_ins_refused};
+      for (int index = 0; index < 6; index++) begin
+        reg_read(ADDR_CNT_LOOKUPS + 12'(index), data);
+        if (data != expected[index]) fail($sformatf("counter %0d reads %0d, expected %0d", index, data, expected[index]));
+        if (nonzero && data == 0) fail($sformatf("counter %0d is still zero before the clear", index));
+      end
+    endtask
+
+    // Clear the counters under full-rate traffic
+    // ahead picks the command right ahead of the clear. With 0 an invalid insert and a
+    // read go first, so the clear waits behind nothing. With 1 it is an invalid insert,
+    // whose refusal reaches its counter in the clear's own cycle. With 2 it is a stored
+    // insert, decided after the clear. A stored and an invalid insert follow the clear.
+    task automatic clear_in_traffic(string what, int ahead, bit reads_in_traffic);
+      ident_s id;
+
+      note($sformatf("counter clear %s", what));
+      traffic_count = 0;
+      free_interval = 16;
+      traffic = TRAFFIC_STEPS;
+      core_cycles(40);
+      wait_inserts();
+
+      if (ahead == 2) begin
+        id = make_ident(random_enabled_type());
+        insert_ident(id, 3'(below(8)), 20'(next_rec));
+        next_rec++;
+      end else begin
+        insert_data(text_of("12"), TYPE_PIN, 3'd1, 20'(next_rec));
+        if (ahead == 0) fence();
+      end
+      counter_clear(32'd8, ahead == 0);
+      id = make_ident(random_enabled_type());
+      insert_ident(id, 3'(below(8)), 20'(next_rec));
+      next_rec++;
+      insert_data(text_of("x"), TYPE_OFF, 3'd2, 20'(next_rec));
+
+      if (reads_in_traffic) begin
+        core_cycles(30);
+        check_counters();
+      end
+      core_cycles(40);
+      free_interval = 0;
+      check_cleared(what, 1'b1);
+    endtask
+
+    task automatic test_counter_clear();
+      load_records(40);
+      note("two fields of one record that match in their flow, and one field that never matches in its own");
+      reg_write(ADDR_THRESHOLD, 32'd2);
+      for (int f = 0; f < 2; f++) begin
+        step_match[f] = make_ident(f == 0 ? TYPE_PIN : TYPE_CODE);
+        insert_ident(step_match[f], 3'(f), 20'(next_rec));
+      end
+      next_rec++;
+      step_single = make_ident(TYPE_PIN);
+      insert_ident(step_single, 3'd0, 20'(next_rec));
+      next_rec++;
+      step_flows[0] = 9'(2 * below(256));
+      step_flows[1] = 9'(2 * below(256) + 1);
+      for (int f = 0; f < 2; f++) reg_write(ADDR_FLOW_CLEAR, {23'd0, step_flows[f]});
+      settle();
+      note("lookups with hits and matches, so that every counter holds a value");
+      flow_span = 4;
+      hit_percent = 70;
+      traffic = TRAFFIC_RANDOM;
+      core_cycles(200);
+      drain();
+      flow_span = 512;
+      hit_percent = 50;
+      settle();
+
+      note("clear idle counters that hold values, and read each back as zero");
+      check_quiet_counters(1'b1);
+      counter_clear(32'd8, 1'b1);
+      check_cleared("idle counters");
+
+      clear_in_traffic("between reads, with every counter stepping around it", 0, 1'b0);
+      clear_in_traffic("right behind an invalid insert, with reads in traffic", 1, 1'b1);
+      clear_in_traffic("right behind a stored insert, with reads in traffic", 2, 1'b1);
+
+      note("CONTROL bits 2 and 3 together clear STATUS bits 3 and 2 and the counters");
+      insert_data(text_of("x"), TYPE_OFF, 3'd1, 20'(next_rec));
+      settle();
+      status_check();
+      counter_clear(32'hc, 1'b1);
+      status_check();
+      check_cleared("with STATUS bits");
+
+      note("CONTROL bits 1 and 3 together clear the table and the counters, with traffic running");
+      hit_percent = 70;
+      traffic = TRAFFIC_RANDOM;
+      core_cycles(40);
+      wait_inserts();
+      fence();
+      ready_low_longest = 0;
+      counter_clear(32'ha, 1'b1);
+      check_cleared("with a table clear");
+      if (ready_low_longest < 128) fail("CONTROL 0xa did not run a table clear");
+      lookup_all(pool, "cleared");
+      pool.delete();
+
+      note("CONTROL bits 0 to 3 together run BIST, clear STATUS bits 3 and 2 and clear the counters");
+      load_records(20);
+      insert_data(text_of("x"), TYPE_OFF, 3'd1, 20'(next_rec));
+      settle();
+      traffic = TRAFFIC_RANDOM;
+      core_cycles(40);
+      fence();
+      ready_low_longest = 0;
+      counter_clear(32'hf, 1'b1);
+      check_cleared("with BIST");
+      if (ready_low_longest < 1500) fail("CONTROL 0xf did not run BIST");
+      status_check();
+      reg_check(ADDR_BIST_FAIL);
+      lookup_all(pool, "cleared by BIST");
+      pool.delete();
+      hit_percent = 50;
+      check_quiet_counters(1'b0);
     endtask
 
     task automatic test_cooc();
