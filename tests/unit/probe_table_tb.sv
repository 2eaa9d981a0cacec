// Fingerprint table test of two partitions

`timescale 1ns / 1ps

module probe_table_tb;
  import apus_pkg::*;
  import probe_model_pkg::*;
  import front_ref_pkg::*;

  localparam int COPIES = 2;
  localparam int STEP_CYCLES_MAX = 2 * (STARVE_LIMIT + 1);
  localparam logic [3:0] PLAIN_TYPE = 4'd5;
  localparam logic [3:0] OFF_TYPE = 4'd9;
  localparam logic [127:0] KEY = 128'h0f0e0d0c_0b0a0908_07060504_03020100;

  typedef enum int {ITEM_LOOKUP, ITEM_FLOW_CLEAR, ITEM_KEY, ITEM_POLICY, ITEM_INSERT} item_kind_t;

  typedef struct {
    item_kind_t kind;
    logic [127:0] data;
    logic [3:0] ftype;
    logic [31:0] value;
    logic [REC_BITS-1:0] rec;
    logic [FIDX_BITS-1:0] fidx;
  } item_t;

  typedef struct {
    logic pass;
    logic flow_clear;
    logic [1:0] status;
    logic [REC_BITS-1:0] rec;
    logic [FIDX_BITS-1:0] fidx;
    logic [FLOW_BITS-1:0] flow;
    logic [SEQ_BITS-1:0] seq;
    logic [TYPE_BITS-1:0] ftype;
    logic [FP_BITS-1:0] fp;
    logic [BUCKET_BITS-1:0] b1;
  } expect_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int rows = 4;
  int seed = 1;
  int errors = 0;
  int cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // Reference table and insert register
  table_model model = new();
  logic [31:0] policy [16];
  plain_field_t fields [$];
  plain_field_t moved_fields [$];
  logic held_valid = 1'b0;
  logic held_back = 1'b0;
  entry_t held_entry;
  logic [BUCKET_BITS-1:0] held_b1;
  int broadcast_cycle = 0;
  int broadcast_kicks = 0;
  bit broadcast_go = 1'b0;
  bit clear_now = 1'b0;
  bit maintenance = 1'b0;
  int broadcasts = 0;
  int refused_expected = 0;
  int kicks = 0;
  int invalid_passes = 0;

  // Per-copy queues and counts
  item_t   stream [COPIES][$];
  expect_t expected [COPIES][$];
  int      outcomes [COPIES][$];
  int      cmd_credits [COPIES];
  int      credit_delay [COPIES];
  logic [SEQ_BITS-1:0] seq [COPIES];
  int      results [COPIES];
  int      hits [COPIES];
  int      refusals [COPIES];
  int      storm_lookups [COPIES];
  int      longest_step [COPIES];
  int      longest_insert [COPIES];
  int      last_engine_read [COPIES];
  logic [COPIES-1:0] idle;
  logic [COPIES-1:0] busy;
  logic [COPIES-1:0][3:0] stash_used;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic                   dn_valid = 1'b0;
    logic [2:0]             dn_kind = '0;
    logic [127:0]           dn_data = '0;
    logic [TYPE_BITS-1:0]   dn_type = '0;
    logic [FLOW_BITS-1:0]   dn_flow = '0;
    logic [SEQ_BITS-1:0]    dn_seq = '0;
    logic                   dn_mark = 1'b0;
    logic                   dn_ins_valid = 1'b0;
    logic [FP_BITS-1:0]     dn_ins_fp = '0;
    logic [BUCKET_BITS-1:0] dn_ins_b1 = '0;
    logic [REC_BITS-1:0]    dn_ins_rec = '0;
    logic [FIDX_BITS-1:0]   dn_ins_fidx = '0;
    logic                   up_cmd_credit;
    logic                   up_valid;
    logic                   up_pass;
    logic                   up_flow_clear;
    logic [1:0]             up_status;
    logic [REC_BITS-1:0]    up_rec;
    logic [FIDX_BITS-1:0]   up_fidx;
    logic [FLOW_BITS-1:0]   up_flow;
    logic [SEQ_BITS-1:0]    up_seq;
    logic [TYPE_BITS-1:0]   up_type;
    logic                   up_idle;
    logic                   up_ins_done;
    logic                   up_ins_refused;
    logic [3:0]             up_stash_used;
    logic                   up_bist_busy;
    logic [3:0]             up_bist_fail;
    logic                   up_clear_busy;
    logic [3:0]             bank_read;
    logic [3:0]             bank_write;
    logic                   engine_read;
    int                     credits_owed;
    int                     credit_faults;

    probe_table_harness u_dut (
      .clk              (clk),
      .rst_n            (rst_n),
      .credit_delay_max (credit_delay[c]),
      .dn_valid         (dn_valid),
      .dn_kind          (dn_kind),
      .dn_data          (dn_data),
      .dn_type          (dn_type),
      .dn_flow          (dn_flow),
      .dn_seq           (dn_seq),
      .dn_mark          (dn_mark),
      .dn_ins_valid     (dn_ins_valid),
      .dn_ins_fp        (dn_ins_fp),
      .dn_ins_b1        (dn_ins_b1),
      .dn_ins_rec       (dn_ins_rec),
      .dn_ins_fidx      (dn_ins_fidx),
      .dn_bist_start    (1'b0),
      .dn_clear_start   (clear_now),
      .up_cmd_credit    (up_cmd_credit),
      .up_valid         (up_valid),
      .up_pass          (up_pass),
      .up_flow_clear    (up_flow_clear),
      .up_status        (up_status),
      .up_rec           (up_rec),
      .up_fidx          (up_fidx),
      .up_flow          (up_flow),
      .up_seq           (up_seq),
      .up_type          (up_type),
      .up_idle          (up_idle),
      .up_ins_done      (up_ins_done),
      .up_ins_refused   (up_ins_refused),
      .up_stash_used    (up_stash_used),
      .up_bist_busy     (up_bist_busy),
      .up_bist_fail     (up_bist_fail),
      .up_clear_busy    (up_clear_busy),
      .bank_read        (bank_read),
      .bank_write       (bank_write),
      .engine_read      (engine_read),
      .credits_out      (credits_owed),
      .credit_faults    (credit_faults)
    );

    assign idle[c] = up_idle;
    assign busy[c] = up_clear_busy;
    assign stash_used[c] = up_stash_used;

    // Check results, outcomes and banks
    always @(posedge clk) begin
      if (rst_n && up_valid) begin
        expect_t e;
        if (expected[c].size() == 0) begin
          fail($sformatf("copy %0d: result with none expected", c));
        end else begin
          e = expected[c].pop_front();
          if (e.pass) begin
            check_pass(c, e, up_pass, up_flow_clear, up_status, {up_type, up_seq, up_rec}, up_fidx, up_flow);
          end else if (up_pass !== 1'b0 || up_flow_clear !== e.flow_clear || up_status !== e.status
                       || up_rec !== e.rec || up_fidx !== e.fidx || up_flow !== e.flow || up_seq !== e.seq
                       || up_type !== e.ftype) begin
            fail($sformatf("copy %0d seq %0d: got pass %b fc %b st %0d rec %h fidx %0d, expected fc %b st %0d rec %h fidx %0d",
                           c, up_seq, up_pass, up_flow_clear, up_status, up_rec, up_fidx, e.flow_clear, e.status,
                           e.rec, e.fidx));
          end
          results[c]++;
          hits[c] += int'(!e.pass && e.status == STATUS_HIT);
        end
      end
      if (rst_n && up_ins_done && up_ins_refused) begin
        fail($sformatf("copy %0d: stored and refused in one cycle", c));
      end
      if (rst_n && (up_ins_done || up_ins_refused)) begin
        if (outcomes[c].size() == 0 || outcomes[c][0] != int'(up_ins_refused)) begin
          fail($sformatf("copy %0d: insert outcome %0d unexpected", c, up_ins_refused));
        end
        if (outcomes[c].size() != 0) begin
          void'(outcomes[c].pop_front());
        end
        refusals[c] += int'(up_ins_refused);
        if (cycle - broadcast_cycle > longest_insert[c]) begin
          longest_insert[c] = cycle - broadcast_cycle;
        end
        if (cycle - broadcast_cycle > STEP_CYCLES_MAX * (broadcast_kicks + 3)) begin
          fail($sformatf("copy %0d: insert of %0d kicks took %0d cycles from its broadcast, above %0d", c,
                         broadcast_kicks, cycle - broadcast_cycle, STEP_CYCLES_MAX * (broadcast_kicks + 3)));
        end
        last_engine_read[c] = -1;
      end
      if (rst_n && outcomes[c].size() != 0 && engine_read) begin
        if (last_engine_read[c] >= 0) begin
          if (cycle - last_engine_read[c] > longest_step[c]) begin
            longest_step[c] = cycle - last_engine_read[c];
          end
          if (cycle - last_engine_read[c] > STEP_CYCLES_MAX) begin
            fail($sformatf("copy %0d: engine step starved %0d cycles, above %0d", c, cycle - last_engine_read[c],
                           STEP_CYCLES_MAX));
          end
        end
        last_engine_read[c] = cycle;
      end
      if (rst_n && outcomes[c].size() != 0 && cycle > broadcast_cycle + 2 && up_idle) begin
        fail($sformatf("copy %0d: idle with a broadcast insert outstanding", c));
      end
      if (rst_n && $countones(bank_read) > 3) begin
        fail($sformatf("copy %0d: banks %b read in one cycle", c, bank_read));
      end
      if (rst_n && up_cmd_credit) begin
        cmd_credits[c]++;
        if (cmd_credits[c] > CMD_QUEUE_DEPTH) begin
          fail($sformatf("copy %0d: command credit returned with none taken", c));
        end
      end
    end

    // Drive one slot a cycle
    always @(posedge clk) begin
      #0.1;
      dn_valid = 1'b0;
      dn_mark = 1'b0;
      dn_ins_valid = 1'b0;
      dn_data = {4{$urandom}};
      dn_flow = 9'($urandom);
      if (rst_n && !maintenance && broadcast_go) begin
        dn_ins_valid = 1'b1;
        dn_ins_fp = held_entry.fp;
        dn_ins_b1 = held_b1;
        dn_ins_rec = held_entry.rec;
        dn_ins_fidx = held_entry.fidx;
        if (stream[c].size() != 0 && stream[c][0].kind == ITEM_LOOKUP) begin
          send_item(c, stream[c].pop_front(), 1'b1);
        end else begin
          put_slot(c, CMD_MARK, '0, '0, '0, '0, 1'b1);
        end
      end else if (rst_n && !maintenance && cmd_credits[c] != 0 && stream[c].size() != 0) begin
        if (!(stream[c][0].kind == ITEM_INSERT || stream[c][0].kind == ITEM_FLOW_CLEAR) || !held_valid) begin
          send_item(c, stream[c].pop_front(), 1'b0);
        end
      end
    end

    function automatic void put_slot(input int copy, input logic [2:0] kind, input logic [127:0] data,
                                     input logic [3:0] ftype, input logic [FLOW_BITS-1:0] flow,
                                     input logic [SEQ_BITS-1:0] slot_seq, input logic mark);
      cmd_credits[copy]--;
      dn_valid = 1'b1;
      dn_kind = kind;
      dn_data = data;
      dn_type = ftype;
      dn_flow = flow;
      dn_seq = slot_seq;
      dn_mark = mark;
    endfunction

    function automatic void send_item(input int copy, input item_t item, input logic mark);
      expect_t e;
      digest_t d;
      normal_t n;
      entry_t found;
      e = '{pass: 1'b0, flow_clear: 1'b0, status: '0, rec: '0, fidx: '0, flow: 9'($urandom), seq: '0,
            ftype: item.ftype, fp: '0, b1: '0};
      n = normalize(item.data, policy[item.ftype]);
      d = digest(n.field, item.ftype, n.length, KEY);
      case (item.kind)
        ITEM_LOOKUP: begin
          seq[copy]++;
          found = model.find(d.fp, d.b1);
          e.status = !n.valid ? STATUS_INVALID : found.valid ? STATUS_HIT : STATUS_MISS;
          e.rec = (n.valid && found.valid) ? found.rec : '0;
          e.fidx = (n.valid && found.valid) ? found.fidx : '0;
          e.seq = seq[copy];
          expected[copy].push_back(e);
          put_slot(copy, CMD_LOOKUP, item.data, item.ftype, e.flow, e.seq, mark);
        end
        ITEM_FLOW_CLEAR: begin
          seq[copy]++;
          e.flow_clear = 1'b1;
          e.status = STATUS_INVALID;
          e.seq = seq[copy];
          expected[copy].push_back(e);
          put_slot(copy, CMD_FLOW_CLEAR, item.data, item.ftype, e.flow, e.seq, mark);
        end
        ITEM_POLICY: begin
          put_slot(copy, CMD_POLICY, {96'd0, item.value}, item.ftype, e.flow, 16'($urandom), mark);
        end
        ITEM_KEY: begin
          put_slot(copy, CMD_KEY, {96'd0, item.value}, item.ftype, e.flow, 16'($urandom), mark);
        end
        default: begin
          e.pass = 1'b1;
          e.status = n.valid ? STATUS_MISS : STATUS_INVALID;
          e.fp = d.fp;
          e.b1 = d.b1;
          expected[copy].push_back(e);
          held_valid = 1'b1;
          held_back = 1'b0;
          held_entry = '{valid: 1'b1, fidx: item.fidx, rec: item.rec, fp: d.fp};
          held_b1 = d.b1;
          put_slot(copy, CMD_PASS, item.data, item.ftype, e.flow, 16'($urandom), mark);
        end
      endcase
    endfunction
  end

  // Check a hash pass
  function automatic void check_pass(input int copy, input expect_t e, input logic pass, input logic flow_clear,
                                     input logic [1:0] status, input logic [FP_BITS-1:0] fp,
                                     input logic [FIDX_BITS-1:0] fidx, input logic [FLOW_BITS-1:0] flow);
    if (pass !== 1'b1 || flow_clear !== 1'b0 || status !== e.status || fidx[2:1] !== 2'b00) begin
      fail($sformatf("copy %0d: pass gave pass %b fc %b st %0d fidx %0d, expected status %0d", copy, pass,
                     flow_clear, status, fidx, e.status));
    end else if (e.status == STATUS_MISS && (fp !== e.fp || {fidx[0], flow} !== e.b1)) begin
      fail($sformatf("copy %0d: pass gave fp %h b1 %h, expected fp %h b1 %h", copy, fp, {fidx[0], flow}, e.fp,
                     e.b1));
    end
    if (!held_valid || held_back) begin
      fail($sformatf("copy %0d: pass result with no insert waiting for it", copy));
    end else if (e.status == STATUS_MISS) begin
      held_back = 1'b1;
    end else begin
      held_valid = 1'b0;
      invalid_passes++;
    end
  endfunction

  // Broadcast to both copies
  always @(posedge clk) begin
    bit ready;
    #0.05;
    broadcast_go = 1'b0;
    ready = rst_n && !maintenance && held_valid && held_back;
    for (int c = 0; c < COPIES; c++) begin
      ready = ready && outcomes[c].size() == 0 && cmd_credits[c] != 0;
    end
    if (ready) begin
      int refused;
      refused = model.insert(held_entry, held_b1);
      kicks += model.moved.size();
      broadcast_kicks = model.moved.size();
      refused_expected += refused;
      foreach (model.moved[i]) begin
        foreach (fields[k]) begin
          if (fields[k].fp == model.moved[i]) begin
            moved_fields.push_back(fields[k]);
          end
        end
      end
      while (moved_fields.size() > 16) begin
        void'(moved_fields.pop_front());
      end
      for (int c = 0; c < COPIES; c++) begin
        outcomes[c].push_back(refused);
      end
      held_valid = 1'b0;
      broadcast_go = 1'b1;
      broadcasts++;
      broadcast_cycle = cycle;
      for (int c = 0; c < COPIES; c++) begin
        last_engine_read[c] = -1;
      end
    end
  end

  function automatic item_t blank_item(input item_kind_t kind);
    return '{kind: kind, data: '0, ftype: PLAIN_TYPE, value: '0, rec: '0, fidx: '0};
  endfunction

  // Queue a slot for one copy
  task automatic push(input int copy, input item_t item);
    while (stream[copy].size() >= 2) begin
      @(posedge clk);
    end
    stream[copy].push_back(item);
  endtask

  task automatic lookup(input int copy, input plain_field_t field);
    item_t item;
    item = blank_item(ITEM_LOOKUP);
    item.data = field.data;
    item.ftype = field.ftype;
    push(copy, item);
  endtask

  task automatic flow_clear(input int copy);
    item_t item;
    item = blank_item(ITEM_FLOW_CLEAR);
    item.data = {4{$urandom}};
    item.ftype = 4'($urandom);
    push(copy, item);
  endtask

  // Queue an insert's pass
  task automatic insert(input int copy, input plain_field_t field);
    item_t item;
    item = blank_item(ITEM_INSERT);
    item.data = field.data;
    item.ftype = field.ftype;
    item.rec = 20'($urandom);
    item.fidx = 3'($urandom);
    push(copy, item);
  endtask

  function automatic bit insert_busy();
    for (int c = 0; c < COPIES; c++) begin
      foreach (stream[c][i]) begin
        if (stream[c][i].kind == ITEM_INSERT) return 1'b1;
      end
      if (outcomes[c].size() != 0) return 1'b1;
    end
    return held_valid;
  endfunction

  // Pick a field near the last insert: a moved entry, a stored one or a stranger
  function automatic plain_field_t near_field(input int last);
    int pick;
    pick = $urandom_range(9);
    if (pick < 4 && moved_fields.size() != 0) begin
      return moved_fields[$urandom_range(moved_fields.size() - 1)];
    end
    if (pick < 9) begin
      return fields[$urandom_range(last)];
    end
    return draw_plain(PLAIN_TYPE, KEY);
  endfunction

  // Pick a field in the same banks
  function automatic plain_field_t bank_field(input logic [BUCKET_BITS-1:0] b1, input logic [BUCKET_BITS-1:0] b2,
                                              input int last);
    for (int tries = 0; tries < 50; tries++) begin
      plain_field_t f;
      logic [BUCKET_BITS-1:0] other;
      f = fields[$urandom_range(last)];
      other = f.b1 ^ alt_of(f.fp);
      if (f.b1[9:8] == b1[9:8] || f.b1[9:8] == b2[9:8] || other[9:8] == b1[9:8] || other[9:8] == b2[9:8]) begin
        return f;
      end
    end
    return fields[last];
  endfunction

  task automatic drain();
    int wait_cycles = 0;
    while (wait_cycles < 5000) begin
      bit done;
      done = !held_valid && (&idle);
      for (int c = 0; c < COPIES; c++) begin
        done = done && stream[c].size() == 0 && expected[c].size() == 0 && outcomes[c].size() == 0;
      end
      if (done) break;
      @(posedge clk);
      wait_cycles++;
    end
    #0.2;
    if (wait_cycles >= 5000) begin
      fail("no drain");
    end
  endtask

  // Fill the table under lookups
  task automatic fill_table(input int count);
    for (int i = 0; i < count; i++) begin
      plain_field_t f;
      int copy;
      if (i > 4 && $urandom_range(9) == 0) begin
        f = fields[$urandom_range(fields.size() - 1)];
      end else begin
        f = plain_field(PLAIN_TYPE, KEY, rows);
        fields.push_back(f);
      end
      copy = $urandom_range(COPIES - 1);

      // Send an invalid pass now and then
      if ($urandom_range(19) == 0) begin
        plain_field_t off;
        off = f;
        off.ftype = OFF_TYPE;
        insert(copy, off);
      end
      if ($urandom_range(3) == 0) begin
        lookup(copy, f);
      end
      insert(copy, f);

      // Keep lookups on the entry's banks
      while (insert_busy()) begin
        plain_field_t b;
        b = bank_field(f.b1, f.b1 ^ alt_of(f.fp), fields.size() - 1);
        lookup(0, b);
        storm_lookups[0]++;
        if ($urandom_range(2) == 0) begin
          lookup(1, near_field(fields.size() - 1));
          storm_lookups[1]++;
        end
      end

      repeat ($urandom_range(1, 3)) begin
        lookup($urandom_range(COPIES - 1), f);
      end
      repeat ($urandom_range(8)) begin
        int c;
        c = $urandom_range(COPIES - 1);
        if ($urandom_range(9) == 0) begin
          flow_clear(c);
        end else begin
          lookup(c, near_field(fields.size() - 1));
        end
      end
    end
    drain();
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("probe_table_tb: seed %0d", seed);
    end
    if ($value$plusargs("rows=%d", rows)) begin
      $display("probe_table_tb: %0d rows", rows);
    end
    void'($urandom(seed));
    for (int i = 0; i < 16; i++) begin
      policy[i] = '0;
    end
    for (int c = 0; c < COPIES; c++) begin
      cmd_credits[c] = CMD_QUEUE_DEPTH;
      credit_delay[c] = (c == 0) ? 0 : 7;
      seq[c] = '0;
      results[c] = 0;
      hits[c] = 0;
      refusals[c] = 0;
      storm_lookups[c] = 0;
      longest_step[c] = 0;
      longest_insert[c] = 0;
      last_engine_read[c] = -1;
    end

    // Reset and wait for the clear
    repeat (5) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    @(posedge clk);
    while (|busy) @(posedge clk);
    #0.1;

    // Load key and policy
    for (int c = 0; c < COPIES; c++) begin
      item_t item;
      for (int word = 0; word < 4; word++) begin
        item = blank_item(ITEM_KEY);
        item.ftype = 4'(word);
        item.value = KEY[32*word +: 32];
        push(c, item);
      end
      item = blank_item(ITEM_POLICY);
      item.ftype = PLAIN_TYPE;
      item.value = plain_policy();
      push(c, item);
    end
    policy[PLAIN_TYPE] = plain_policy();
    drain();

    // Fill, then look everything up
    fill_table(rows * 24);
    $display("probe_table_tb: %0d broadcasts, %0d fields, %0d kicks, %0d refusals expected, %0d passes refused as invalid",
             broadcasts, fields.size(), kicks, refused_expected, invalid_passes);
    for (int c = 0; c < COPIES; c++) begin
      foreach (fields[i]) begin
        lookup(c, fields[i]);
      end
    end
    drain();
    for (int c = 0; c < COPIES; c++) begin
      if (int'(stash_used[c]) != model.stash_count()) begin
        fail($sformatf("copy %0d: stash holds %0d, expected %0d", c, stash_used[c], model.stash_count()));
      end
      $display("probe_table_tb: copy %0d, %0d results, %0d hits, %0d refusals, stash %0d, %0d lookups beside inserts",
               c, results[c], hits[c], refusals[c], stash_used[c], storm_lookups[c]);
      $display("probe_table_tb: copy %0d, longest engine step %0d cycles, longest insert %0d cycles", c,
               longest_step[c], longest_insert[c]);
    end
    if (g_copy[0].credit_faults != 0 || g_copy[1].credit_faults != 0) begin
      fail("results sent without a result credit");
    end
    if (kicks == 0 || (rows <= 4 && refused_expected == 0)) begin
      fail("the table saw no kick, or no refusal in a small region");
    end

    // Clear the table and check that it is empty
    maintenance = 1'b1;
    @(negedge clk);
    clear_now = 1'b1;
    @(negedge clk);
    clear_now = 1'b0;
    @(posedge clk);
    while (|busy) @(posedge clk);
    #0.2;
    maintenance = 1'b0;
    model.clear();
    for (int i = 0; i < fields.size(); i += 3) begin
      lookup(i % COPIES, fields[i]);
    end
    drain();
    for (int c = 0; c < COPIES; c++) begin
      if (stash_used[c] != 4'd0) begin
        fail($sformatf("copy %0d: stash not cleared", c));
      end
    end

    if (errors == 0) begin
      $display("probe_table_tb: PASS");
    end else begin
      $display("probe_table_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("probe_table_tb: FAIL, watchdog");
    $finish;
  end

endmodule
