// Partition test through the dn_ and up_ ports

`timescale 1ns / 1ps

module probe_partition_tb;
  import apus_pkg::*;
  import probe_model_pkg::*;
  import front_ref_pkg::*;

  // Engine step bound in cycles
  // An access is denied at most STARVE_LIMIT cycles, and a step may wait for a buffer write before its read.
  localparam int STEP_CYCLES_MAX = 2 * (STARVE_LIMIT + 1);

  // Stages of cmd_queue, normalize and hash ahead of issue
  localparam int FRONT_STAGES = 1 + 3 + 8;
  localparam logic [3:0] PLAIN_TYPE = 4'd5;

  typedef enum int {ITEM_LOOKUP, ITEM_FLOW_CLEAR, ITEM_KEY, ITEM_POLICY, ITEM_INSERT} item_kind_t;

  typedef struct {
    item_kind_t kind;
    logic [127:0] data;
    logic [3:0] ftype;
    logic [31:0] value;
    logic [REC_BITS-1:0] rec;
    logic [FIDX_BITS-1:0] fidx;
    int tag;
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
    logic marked;
    logic after_mark;
    int tag;
  } expect_t;

  // Insert register
  typedef struct {
    logic valid;
    logic back;
    entry_t entry;
    logic [BUCKET_BITS-1:0] b1;
    int tag;
  } held_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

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
  logic                   dn_bist_start = 1'b0;
  logic                   dn_clear_start = 1'b0;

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
  int                     credit_delay_max = 0;

  always #0.5 clk = !clk;

  probe_table_harness dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .credit_delay_max (credit_delay_max),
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
    .dn_bist_start    (dn_bist_start),
    .dn_clear_start   (dn_clear_start),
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

  table_model model = new();
  logic [127:0] key = '0;
  logic [31:0] policy [16];
  item_t stream [$];
  expect_t expected [$];
  int outcomes [$];
  held_t held = '{valid: 1'b0, back: 1'b0, entry: '0, b1: '0, tag: 0};
  int cmd_credits = CMD_QUEUE_DEPTH;
  int errors = 0;
  int cycle = 0;
  int results = 0;
  int hits = 0;
  int passes = 0;
  int invalid_refused = 0;
  int broadcasts = 0;
  int marker_slots = 0;
  int marked_lookups = 0;
  int refusals = 0;
  int kicks = 0;
  int last_send_cycle = 0;
  int first_result_cycle = -1;
  int broadcast_cycle = 0;
  int broadcast_kicks = 0;
  int last_engine_read = -1;
  int longest_step = 0;
  int first_read = -1;
  int longest_insert = 0;
  bit hold_broadcast = 1'b0;
  bit maintenance = 1'b0;
  logic [SEQ_BITS-1:0] seq = '0;
  logic [127:0] fields [$];
  logic [3:0] field_types [$];
  plain_field_t pool [$];

  // Directed case counters
  int tag_before_hits [int];
  int tag_before [int];
  int tag_after_misses [int];
  int tag_after [int];
  int tag_marked [int];
  bit broadcast_tags [int];
  int buffer_probe_tag = -1;
  logic [1:0] buffer_bank = 2'd0;
  int buffer_writes = 0;
  int buffer_probe_writes = -1;
  int buffer_probe_hits = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // Check results in command order
  always @(posedge clk) begin
    if (rst_n && up_valid) begin
      expect_t e;
      if (first_result_cycle < 0) begin
        first_result_cycle = cycle;
      end
      if (expected.size() == 0) begin
        fail("result with none expected");
      end else begin
        e = expected.pop_front();
        if (e.pass) begin
          check_pass(e);
        end else if (up_pass !== 1'b0 || up_flow_clear !== e.flow_clear || up_status !== e.status
                     || up_rec !== e.rec || up_fidx !== e.fidx || up_flow !== e.flow || up_seq !== e.seq
                     || up_type !== e.ftype) begin
          fail($sformatf("seq %0d: got pass %b fc %b st %0d rec %h fidx %0d type %0d, expected fc %b st %0d rec %h fidx %0d type %0d",
                         up_seq, up_pass, up_flow_clear, up_status, up_rec, up_fidx, up_type,
                         e.flow_clear, e.status, e.rec, e.fidx, e.ftype));
        end
        results++;
        hits += int'(!e.pass && e.status == STATUS_HIT);
        count_tagged(e);
      end
    end
  end

  // Check a hash pass
  function automatic void check_pass(input expect_t e);
    passes++;
    if (up_pass !== 1'b1 || up_flow_clear !== 1'b0 || up_status !== e.status || up_fidx[2:1] !== 2'b00) begin
      fail($sformatf("pass: got pass %b fc %b st %0d fidx %0d, expected a pass with status %0d",
                     up_pass, up_flow_clear, up_status, up_fidx, e.status));
    end else if (e.status == STATUS_MISS && ({up_type, up_seq, up_rec} !== e.fp || {up_fidx[0], up_flow} !== e.b1)) begin
      fail($sformatf("pass: got fp %h b1 %h, expected fp %h b1 %h", {up_type, up_seq, up_rec},
                     {up_fidx[0], up_flow}, e.fp, e.b1));
    end
    if (!held.valid || held.back || held.tag != e.tag) begin
      fail("pass result with no insert waiting for it");
    end else if (e.status == STATUS_MISS) begin
      held.back = 1'b1;
    end else begin
      held.valid = 1'b0;
      invalid_refused++;
    end
  endfunction

  function automatic void count_tagged(input expect_t e);
    if (e.pass || e.tag == 0) begin
      return;
    end
    if (e.tag == buffer_probe_tag) begin
      buffer_probe_hits += int'(up_status == STATUS_HIT);
      if (buffer_probe_writes < 0) begin
        buffer_probe_writes = buffer_writes;
      end
      return;
    end
    if (!e.after_mark) begin
      tag_before[e.tag]++;
      tag_before_hits[e.tag] += int'(up_status == STATUS_HIT);
    end else begin
      tag_after[e.tag]++;
      tag_after_misses[e.tag] += int'(up_status != STATUS_HIT);
      tag_marked[e.tag] += int'(e.marked);
    end
  endfunction

  // Check outcomes and banks
  always @(posedge clk) begin
    if (rst_n && up_ins_done && up_ins_refused) begin
      fail("stored and refused in one cycle");
    end
    if (rst_n && (up_ins_done || up_ins_refused)) begin
      if (outcomes.size() == 0 || outcomes[0] != int'(up_ins_refused)) begin
        fail($sformatf("insert outcome %0d unexpected", up_ins_refused));
      end
      if (outcomes.size() != 0) begin
        void'(outcomes.pop_front());
      end
      refusals += int'(up_ins_refused);
      longest_insert = (cycle - broadcast_cycle > longest_insert) ? cycle - broadcast_cycle : longest_insert;
      if (cycle - broadcast_cycle > STEP_CYCLES_MAX * (broadcast_kicks + 3)) begin
        fail($sformatf("insert of %0d kicks took %0d cycles from its broadcast, above %0d", broadcast_kicks,
                       cycle - broadcast_cycle, STEP_CYCLES_MAX * (broadcast_kicks + 3)));
      end
      last_engine_read = -1;
    end
    if (rst_n && outcomes.size() != 0 && cycle > broadcast_cycle + 2 && up_idle) begin
      fail("idle with a broadcast insert outstanding");
    end
    if (rst_n && outcomes.size() != 0 && engine_read) begin
      if (last_engine_read >= 0) begin
        longest_step = (cycle - last_engine_read > longest_step) ? cycle - last_engine_read : longest_step;
        if (cycle - last_engine_read > STEP_CYCLES_MAX) begin
          fail($sformatf("engine step starved %0d cycles, above %0d", cycle - last_engine_read, STEP_CYCLES_MAX));
        end
      end
      if (last_engine_read < 0 && first_read < 0) begin
        first_read = cycle - broadcast_cycle;
      end
      last_engine_read = cycle;
    end
    if (rst_n && $countones(bank_read) > 3) begin
      fail($sformatf("banks %b read in one cycle", bank_read));
    end
    if (rst_n && bank_write[buffer_bank]) begin
      buffer_writes++;
    end
    if (rst_n && up_cmd_credit) begin
      cmd_credits++;
      if (cmd_credits > CMD_QUEUE_DEPTH) begin
        fail("command credit returned with none taken");
      end
    end
  end

  // Busy flags of a clear or BIST run
  // The clear holds its flag for the 256 row writes and four register stages, and BIST adds ten March C-
  // operations on every row. The clear after reset counts from the first edge with rst_n high.
  localparam int CLEAR_BUSY_CYCLES = 256 + 4;
  localparam int BIST_BUSY_CYCLES = 10 * 256 + CLEAR_BUSY_CYCLES;

  string run_name = "clear after reset";
  logic [1:0] run_flags = 2'b01;
  int run_length = CLEAR_BUSY_CYCLES;
  int run_cycles = 0;
  bit run_open = 1'b1;
  bit run_faulted = 1'b0;
  int busy_runs = 0;
  int reset_edges = 0;

  function automatic void open_run(input string name, input logic [1:0] flags, input int length);
    run_name = name;
    run_flags = flags;
    run_length = length;
    run_cycles = 0;
    run_open = 1'b1;
    run_faulted = 1'b0;
  endfunction

  // Check {bist_busy, clear_busy} against the run, once a run
  // The flags are checked in reset from the third edge, because the partition registers rst_n before the flags
  // take their reset values.
  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges = 0;
    end
    if (!rst_n) begin
      if (reset_edges == 0) begin
        open_run("clear after reset", 2'b01, CLEAR_BUSY_CYCLES);
      end else if (reset_edges >= 2 && {up_bist_busy, up_clear_busy} !== 2'b01 && !run_faulted) begin
        fail($sformatf("in reset: bist_busy %b clear_busy %b, expected 0 1", up_bist_busy, up_clear_busy));
        run_faulted = 1'b1;
      end
      reset_edges++;
    end else if (dn_bist_start) begin
      open_run("BIST", 2'b10, BIST_BUSY_CYCLES);
    end else if (dn_clear_start) begin
      open_run("clear", 2'b01, CLEAR_BUSY_CYCLES);
    end else if (run_open && {up_bist_busy, up_clear_busy} == 2'b00) begin
      $display("probe_partition_tb: %s: bist_busy %b, clear_busy %b for %0d cycles", run_name, run_flags[1],
               run_flags[0], run_cycles);
      if (!run_faulted && run_cycles != run_length) begin
        fail($sformatf("%s: busy for %0d cycles, expected %0d", run_name, run_cycles, run_length));
      end
      run_open = 1'b0;
      busy_runs++;
    end else if (run_open) begin
      run_cycles++;
      if ({up_bist_busy, up_clear_busy} !== run_flags && !run_faulted) begin
        fail($sformatf("%s: bist_busy %b clear_busy %b in cycle %0d of the run, expected %b %b", run_name,
                       up_bist_busy, up_clear_busy, run_cycles, run_flags[1], run_flags[0]));
        run_faulted = 1'b1;
      end
    end else if (up_bist_busy || up_clear_busy) begin
      fail($sformatf("bist_busy %b clear_busy %b with no start", up_bist_busy, up_clear_busy));
      open_run("no start", 2'b00, 0);
      run_faulted = 1'b1;
    end
  end

  // Drive one slot a cycle
  always @(posedge clk) begin
    #0.1;
    dn_valid = 1'b0;
    dn_mark = 1'b0;
    dn_ins_valid = 1'b0;
    dn_kind = 3'($urandom);
    dn_data = {4{$urandom}};
    dn_flow = 9'($urandom);
    dn_seq = 16'($urandom);
    if (rst_n && !maintenance && cmd_credits != 0) begin
      drive_slot();
    end
  end

  function automatic bit register_item(input item_t item);
    return item.kind == ITEM_KEY || item.kind == ITEM_POLICY || item.kind == ITEM_FLOW_CLEAR
           || item.kind == ITEM_INSERT;
  endfunction

  function automatic void drive_slot();
    item_t item;

    // Broadcast after the last outcome
    if (held.valid && held.back && outcomes.size() == 0 && !hold_broadcast) begin
      broadcast();
      return;
    end
    if (stream.size() == 0) begin
      return;
    end

    // Hold register commands behind an insert
    item = stream[0];
    if (register_item(item) && held.valid) begin
      return;
    end
    void'(stream.pop_front());
    send_item(item, 1'b0);
  endfunction

  function automatic void put_slot(input logic [2:0] kind, input logic [127:0] data, input logic [3:0] ftype,
                                   input logic [FLOW_BITS-1:0] flow, input logic [SEQ_BITS-1:0] slot_seq,
                                   input logic mark);
    cmd_credits--;
    dn_valid = 1'b1;
    dn_kind = kind;
    dn_data = data;
    dn_type = ftype;
    dn_flow = flow;
    dn_seq = slot_seq;
    dn_mark = mark;
    last_send_cycle = cycle;
  endfunction

  function automatic void broadcast();
    entry_t e;
    e = held.entry;
    outcomes.push_back(model.insert(e, held.b1));
    kicks += model.moved.size();
    broadcast_kicks = model.moved.size();
    dn_ins_valid = 1'b1;
    dn_ins_fp = e.fp;
    dn_ins_b1 = held.b1;
    dn_ins_rec = e.rec;
    dn_ins_fidx = e.fidx;
    held.valid = 1'b0;
    held.back = 1'b0;
    broadcast_tags[held.tag] = 1'b1;
    broadcasts++;
    broadcast_cycle = cycle;
    last_engine_read = -1;
    first_read = -1;

    // Mark a lookup or send a marker
    if (stream.size() != 0 && stream[0].kind == ITEM_LOOKUP) begin
      send_item(stream.pop_front(), 1'b1);
      marked_lookups++;
    end else begin
      put_slot(CMD_MARK, '0, '0, '0, '0, 1'b1);
      marker_slots++;
    end
  endfunction

  function automatic void send_item(input item_t item, input logic mark);
    expect_t e;
    normal_t n;
    digest_t d;
    entry_t found;
    e = '{default: '0};
    e.tag = item.tag;
    e.marked = mark;
    e.after_mark = broadcast_tags.exists(item.tag);
    case (item.kind)
      ITEM_LOOKUP: begin
        seq++;
        n = normalize(item.data, policy[item.ftype]);
        d = digest(n.field, item.ftype, n.length, key);
        found = model.find(d.fp, d.b1);
        e.status = !n.valid ? STATUS_INVALID : found.valid ? STATUS_HIT : STATUS_MISS;
        e.rec = (n.valid && found.valid) ? found.rec : '0;
        e.fidx = (n.valid && found.valid) ? found.fidx : '0;
        e.flow = 9'($urandom);
        e.seq = seq;
        e.ftype = item.ftype;
        expected.push_back(e);
        put_slot(CMD_LOOKUP, item.data, item.ftype, e.flow, seq, mark);
      end
      ITEM_FLOW_CLEAR: begin
        seq++;
        e.flow_clear = 1'b1;
        e.status = STATUS_INVALID;
        e.flow = 9'($urandom);
        e.seq = seq;
        e.ftype = item.ftype;
        expected.push_back(e);
        put_slot(CMD_FLOW_CLEAR, {4{$urandom}}, item.ftype, e.flow, seq, mark);
      end
      ITEM_KEY: begin
        key[32*item.ftype[1:0] +: 32] = item.value;
        put_slot(CMD_KEY, {96'd0, item.value}, item.ftype, 9'($urandom), 16'($urandom), mark);
      end
      ITEM_POLICY: begin
        policy[item.ftype] = item.value;
        put_slot(CMD_POLICY, {96'd0, item.value}, item.ftype, 9'($urandom), 16'($urandom), mark);
      end
      default: begin
        // Send the hash pass
        n = normalize(item.data, policy[item.ftype]);
        d = digest(n.field, item.ftype, n.length, key);
        e.pass = 1'b1;
        e.status = n.valid ? STATUS_MISS : STATUS_INVALID;
        e.fp = d.fp;
        e.b1 = d.b1;
        expected.push_back(e);
        held.valid = 1'b1;
        held.back = 1'b0;
        held.entry = '{valid: 1'b1, fidx: item.fidx, rec: item.rec, fp: d.fp};
        held.b1 = d.b1;
        held.tag = item.tag;
        put_slot(CMD_PASS, item.data, item.ftype, 9'($urandom), 16'($urandom), mark);
      end
    endcase
  endfunction

  function automatic item_t blank_item(input item_kind_t kind);
    return '{kind: kind, data: '0, ftype: '0, value: '0, rec: '0, fidx: '0, tag: 0};
  endfunction

  // Queue items for the driver
  task automatic push(input item_t item);
    while (stream.size() >= 2) begin
      @(posedge clk);
    end
    stream.push_back(item);
  endtask

  // Insert still in progress
  function automatic bit insert_busy();
    foreach (stream[i]) begin
      if (stream[i].kind == ITEM_INSERT) return 1'b1;
    end
    return held.valid || outcomes.size() != 0;
  endfunction

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic write_key(input int word, input logic [31:0] value);
    item_t item;
    item = blank_item(ITEM_KEY);
    item.ftype = 4'(word);
    item.value = value;
    push(item);
  endtask

  task automatic write_policy(input int index, input logic [31:0] value);
    item_t item;
    item = blank_item(ITEM_POLICY);
    item.ftype = 4'(index);
    item.value = value;
    push(item);
  endtask

  task automatic lookup(input logic [127:0] data, input logic [3:0] ftype, input int tag = 0);
    item_t item;
    item = blank_item(ITEM_LOOKUP);
    item.data = data;
    item.ftype = ftype;
    item.tag = tag;
    push(item);
  endtask

  task automatic flow_clear();
    item_t item;
    item = blank_item(ITEM_FLOW_CLEAR);
    item.ftype = 4'($urandom);
    push(item);
  endtask

  task automatic insert(input logic [127:0] data, input logic [3:0] ftype, input int tag = 0);
    item_t item;
    item = blank_item(ITEM_INSERT);
    item.data = data;
    item.ftype = ftype;
    item.rec = 20'($urandom);
    item.fidx = 3'($urandom);
    item.tag = tag;
    push(item);
  endtask

  // Mostly printable bytes, some separators, padding and strangers
  function automatic logic [7:0] field_byte();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 70) return 8'($urandom_range(8'h30, 8'h7a));
    if (pick < 85) return (pick % 2 == 0) ? " " : "-";
    if (pick < 95) return 8'h00;
    return random_byte();
  endfunction

  task automatic new_field();
    logic [127:0] data;
    data = '0;
    for (int j = 0; j < 16; j++) begin
      data[8*j +: 8] = (j < $urandom_range(4, 16)) ? field_byte() : 8'h00;
    end
    fields.push_back(data);
    field_types.push_back(4'($urandom_range(0, 4)));
  endtask

  task automatic drain();
    int wait_cycles = 0;
    while ((stream.size() != 0 || held.valid || expected.size() != 0 || outcomes.size() != 0 || !up_idle)
           && wait_cycles < 20000) begin
      @(posedge clk);
      wait_cycles++;
    end
    #0.2;
    if (wait_cycles >= 20000) begin
      fail($sformatf("no drain, %0d items, %0d results and %0d outcomes missing", stream.size(), expected.size(),
                     outcomes.size()));
    end
  endtask

  task automatic random_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      int pick;
      pick = $urandom_range(0, 99);
      if (pick < 20) begin
        new_field();
        insert(fields[fields.size() - 1], field_types[field_types.size() - 1]);
      end else if (pick < 75 && fields.size() != 0) begin
        int k;
        k = $urandom_range(0, fields.size() - 1);
        lookup(fields[k], field_types[k]);
      end else if (pick < 85) begin
        new_field();
        lookup(fields[fields.size() - 1], field_types[fields.size() - 1]);
      end else if (pick < 88) begin
        flow_clear();
      end else if (pick < 89 && $urandom_range(0, 3) == 0) begin
        write_policy($urandom_range(0, 4), policy_word(1, $urandom_range(0, 1), 4'($urandom), 2'd0, 1, 16, 2'd0));
      end else if (pick < 90 && $urandom_range(0, 29) == 0) begin
        write_key($urandom_range(0, 3), $urandom);
      end else begin
        idle_cycles($urandom_range(0, 2));
      end
    end
  endtask

  // Judge lookups around a mark
  function automatic void judge_tag(input string name, input int tag, input bit stored);
    $display("probe_partition_tb: %s: %0d lookups before the mark, %0d hits; %0d from the mark (%0d marked), %0d misses",
             name, tag_before[tag], tag_before_hits[tag], tag_after[tag], tag_marked[tag], tag_after_misses[tag]);
    if (tag_before[tag] == 0 || tag_after[tag] == 0) begin
      fail($sformatf("%s: no lookup on one side of the mark", name));
    end
    if (tag_before_hits[tag] != 0) begin
      fail($sformatf("%s: a lookup before the mark saw the entry", name));
    end
    if (stored && tag_after_misses[tag] != 0) begin
      fail($sformatf("%s: a lookup from the mark on missed the entry", name));
    end
    if (!stored && tag_after_misses[tag] != tag_after[tag]) begin
      fail($sformatf("%s: a lookup saw the refused entry", name));
    end
  endfunction

  // Look a field up around its mark
  task automatic mark_case(input int tag, input bit marker);
    plain_field_t f;

    // Draw a new field with a free slot, which is stored even with the stash full
    do begin
      f = draw_plain(PLAIN_TYPE, key);
    end while (model.bucket_count(f.b1) == 2 || model.find(f.fp, f.b1).valid);
    if (marker) begin
      hold_broadcast = 1'b1;
    end
    insert(f.data, PLAIN_TYPE, tag);
    if (!marker) begin
      while (!broadcast_tags.exists(tag)) begin
        lookup(f.data, PLAIN_TYPE, tag);
      end
    end else begin
      while (!held.back) @(posedge clk);
      lookup(f.data, PLAIN_TYPE, tag);
      while (stream.size() != 0) @(posedge clk);
      hold_broadcast = 1'b0;
      while (held.valid) @(posedge clk);
    end
    repeat (20) lookup(f.data, PLAIN_TYPE, tag);
    drain();
  endtask

  // Find an entry in the write buffer
  task automatic buffer_case();
    plain_field_t e;
    plain_field_t f;
    plain_field_t flood [$];
    entry_t victim;
    logic [BUCKET_BITS-1:0] b2;
    logic [1:0] victim_bank;
    logic [1:0] flood_bank;
    int tag;
    tag = 90;

    // Draw an entry with both buckets empty
    do begin
      e = draw_plain(PLAIN_TYPE, key);
      b2 = e.b1 ^ alt_of(e.fp);
    end while (model.bucket_count(e.b1) != 0 || model.bucket_count(b2) != 0);
    buffer_bank = e.b1[9:8];

    // Fill both buckets
    // The victim's other bucket is kept out of the entry's banks, so the kick's read is never denied.
    for (int slot = 0; slot < 2; slot++) begin
      logic [BUCKET_BITS-1:0] other;
      do begin
        f = field_at(PLAIN_TYPE, key, e.b1);
        other = f.b1 ^ alt_of(f.fp);
      end while (slot == int'(e.fp[0]) && (other[9:8] == buffer_bank || other[9:8] == b2[9:8]));
      insert(f.data, PLAIN_TYPE);
      f = field_at(PLAIN_TYPE, key, b2);
      insert(f.data, PLAIN_TYPE);
    end
    drain();
    if (model.bucket_count(e.b1) != 2 || model.bucket_count(b2) != 2) begin
      fail("write buffer case: buckets not full");
      return;
    end
    victim = model.bucket[e.b1][int'(e.fp[0])];
    victim_bank = 2'((e.b1 ^ alt_of(victim.fp)) >> 8);

    // Evict both rows from the buffer
    // The engine takes a buffered row without a bank read, which would hide the starvation.
    for (int side = 0; side < 2; side++) begin
      logic [BUCKET_BITS-1:0] bucket;
      bucket = (side == 0) ? e.b1 : b2;
      do begin
        f = draw_plain(PLAIN_TYPE, key);
      end while (f.b1[9:8] != bucket[9:8] || f.b1 == bucket || model.bucket_count(f.b1) != 0);
      insert(f.data, PLAIN_TYPE);
    end
    drain();

    // Flood both banks of the entry
    flood_bank = b2[9:8];
    while (flood.size() < 16) begin
      logic [BUCKET_BITS-1:0] other;
      f = field_in_bank(PLAIN_TYPE, key, buffer_bank);
      other = f.b1 ^ alt_of(f.fp);
      if ({f.b1[9:8], other[9:8]} == {buffer_bank, flood_bank} || {f.b1[9:8], other[9:8]} == {flood_bank, buffer_bank}) begin
        flood.push_back(f);
      end
    end
    idle_cycles(4);
    buffer_writes = 0;
    $display("probe_partition_tb: write buffer case: entry in banks %0d and %0d, victim to bank %0d, lookups on banks %0d and %0d",
             buffer_bank, b2[9:8], victim_bank, buffer_bank, flood_bank);

    repeat (40) begin
      f = flood[$urandom_range(0, 15)];
      lookup(f.data, PLAIN_TYPE);
    end
    insert(e.data, PLAIN_TYPE);
    while (insert_busy()) begin
      f = flood[$urandom_range(0, 15)];
      lookup(f.data, PLAIN_TYPE);
    end

    // Probe the buffered row
    $display("probe_partition_tb: write buffer case: first engine read %0d cycles after the broadcast", first_read);
    if (first_read < STARVE_LIMIT + 1) begin
      fail("write buffer case: the first decision won a bank that a lookup wanted");
    end

    // Check the denial limit
    // The mark issues FRONT_STAGES cycles after the broadcast, and its first access is denied
    // STARVE_LIMIT times from the next cycle on; one cycle is left for the issue register.
    if (first_read > FRONT_STAGES + STARVE_LIMIT + 3) begin
      fail($sformatf("write buffer case: the first decision waited beyond %0d denied cycles", STARVE_LIMIT));
    end
    if (model.moved.size() != 1) begin
      $display("probe_partition_tb: write buffer case: %0d kicks, one expected", model.moved.size());
    end
    buffer_probe_tag = tag;
    buffer_probe_writes = -1;
    buffer_probe_hits = 0;
    for (int i = 0; i < 60; i++) begin
      f = flood[$urandom_range(0, 15)];
      lookup((i % 10 == 0) ? e.data : f.data, PLAIN_TYPE, (i % 10 == 0) ? tag : 0);
    end
    drain();
    $display("probe_partition_tb: write buffer case: %0d hits on the entry, bank %0d written %0d times before the first",
             buffer_probe_hits, buffer_bank, buffer_probe_writes);
    if (buffer_probe_hits == 0 || buffer_probe_writes != 0) begin
      fail("write buffer case: the entry was not found while its row waited in the buffer");
    end
    buffer_probe_tag = -1;

    // Check the row reaches its bank
    idle_cycles(4);
    if (buffer_writes == 0) begin
      fail("write buffer case: the row never reached its bank");
    end
    lookup(e.data, PLAIN_TYPE);
    lookup(e.data, PLAIN_TYPE);
    drain();
  endtask

  // Fill a region at full rate
  task automatic dense_phase();
    int start;
    int full_at;
    for (int i = 0; i < 200; i++) begin
      pool.push_back(plain_field(PLAIN_TYPE, key, 16));
    end
    start = cycle;
    full_at = -1;
    for (int i = 0; i < pool.size(); i++) begin
      insert(pool[i].data, PLAIN_TYPE);
      while (insert_busy()) begin
        plain_field_t f;
        f = pool[$urandom_range(0, pool.size() - 1)];
        if ($urandom_range(0, 3) == 0) begin
          f = draw_plain(PLAIN_TYPE, key);
        end
        lookup(f.data, PLAIN_TYPE);
      end
      if (full_at < 0 && model.stash_count() == STASH_ENTRIES) begin
        full_at = i;
      end
    end
    drain();
    $display("probe_partition_tb: dense phase: %0d inserts in %0d cycles, %0d kicks, %0d refused, stash full after %0d",
             pool.size(), cycle - start, kicks, refusals, full_at);
    if (kicks == 0 || full_at < 0 || refusals == 0) begin
      fail("dense phase: no kicks, or the stash never filled");
    end

    // Read the region back
    foreach (pool[i]) begin
      lookup(pool[i].data, PLAIN_TYPE);
    end
    drain();
    if (int'(up_stash_used) != model.stash_count()) begin
      fail($sformatf("stash holds %0d, expected %0d", up_stash_used, model.stash_count()));
    end
  endtask

  // Refuse an entry on a full stash
  task automatic refusal_case();
    plain_field_t e;
    logic [BUCKET_BITS-1:0] b2;
    int tag;
    int tries;
    tag = 91;
    tries = 0;
    do begin
      e = plain_field(PLAIN_TYPE, key, 16);
      b2 = e.b1 ^ alt_of(e.fp);
      tries++;
    end while ((model.bucket_count(e.b1) != 2 || model.bucket_count(b2) != 2 || model.find(e.fp, e.b1).valid)
               && tries < 1000);
    if (model.stash_count() != STASH_ENTRIES || tries >= 1000) begin
      fail("refusal case: no full stash or no entry with two full buckets");
      return;
    end
    insert(e.data, PLAIN_TYPE, tag);
    while (insert_busy()) begin
      lookup(e.data, PLAIN_TYPE, tag);
    end
    repeat (20) lookup(e.data, PLAIN_TYPE, tag);
    drain();
    judge_tag("refusal case", tag, 1'b0);
  endtask

  initial begin
    int seed = 1;
    int start;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("probe_partition_tb: seed %0d", seed);
    end
    void'($urandom(seed));
    for (int i = 0; i < 16; i++) begin
      policy[i] = '0;
    end

    // Wait for the clear after reset
    $display("probe_partition_tb: reset");
    repeat (5) @(posedge clk);
    if (!up_clear_busy || up_idle) begin
      fail("clear_busy low or idle high in reset");
    end
    #0.1;
    rst_n = 1'b1;
    start = cycle;
    while (up_clear_busy) @(posedge clk);
    $display("probe_partition_tb: clear after reset took %0d cycles", cycle - start);
    #0.1;
    if (!up_idle) begin
      @(posedge clk);
      #0.1;
    end

    // Load key and policies
    $display("probe_partition_tb: key and policies");
    write_key(0, 32'h0302_0100);
    write_key(1, 32'h0706_0504);
    write_key(2, 32'h0b0a_0908);
    write_key(3, 32'h0f0e_0d0c);
    write_policy(0, policy_word(1, 0, 4'b0000, 2'd0, 0, 16, 2'd0));
    write_policy(1, policy_word(1, 1, 4'b0011, 2'd2, 2, 16, 2'd0));
    write_policy(2, policy_word(1, 1, 4'b1111, 2'd3, 1, 12, 2'd0));
    write_policy(3, policy_word(1, 0, 4'b0001, 2'd0, 4, 16, 2'd0));
    write_policy(int'(PLAIN_TYPE), plain_policy());
    drain();

    // Measure the latency of one lookup
    new_field();
    insert(fields[0], field_types[0]);
    drain();
    first_result_cycle = -1;
    lookup(fields[0], field_types[0]);
    while (stream.size() != 0) @(posedge clk);
    @(posedge clk);
    start = last_send_cycle;
    drain();
    $display("probe_partition_tb: latency %0d cycles", first_result_cycle - start);
    if (first_result_cycle - start != 16) begin
      fail("latency is not 16 cycles");
    end

    // Measure the lookup rate
    for (int i = 0; i < 20; i++) begin
      new_field();
      insert(fields[fields.size() - 1], field_types[field_types.size() - 1]);
    end
    drain();
    start = cycle;
    for (int i = 0; i < 400; i++) begin
      int k;
      k = $urandom_range(0, fields.size() - 1);
      lookup(fields[k], field_types[k]);
    end
    while (stream.size() != 0) @(posedge clk);
    @(posedge clk);
    $display("probe_partition_tb: 400 lookups sent in %0d cycles", last_send_cycle - start);
    if (last_send_cycle - start > 402) begin
      fail("lookups below one a cycle");
    end
    drain();

    // Run the mark cases
    $display("probe_partition_tb: mark cases");
    mark_case(1, 1'b0);
    judge_tag("mark on a lookup", 1, 1'b1);
    mark_case(2, 1'b1);
    judge_tag("marker slot", 2, 1'b1);
    if (marker_slots == 0 || marked_lookups == 0) begin
      fail("no marker slot or no marked lookup");
    end

    // Run the write buffer case
    buffer_case();

    // Fill densely, then refuse
    $display("probe_partition_tb: dense phase");
    dense_phase();
    refusal_case();

    // Repeat the mark cases, stash full
    if (model.stash_count() != STASH_ENTRIES) begin
      fail("stash not full for the stored cases");
    end
    mark_case(3, 1'b0);
    judge_tag("mark with the stash full", 3, 1'b1);
    mark_case(4, 1'b1);
    judge_tag("marker slot with the stash full", 4, 1'b1);

    // Repeat the mark cases under stalls
    credit_delay_max = 12;
    mark_case(5, 1'b0);
    judge_tag("mark under stalls", 5, 1'b1);
    mark_case(6, 1'b1);
    judge_tag("marker slot under stalls", 6, 1'b1);
    credit_delay_max = 0;
    $display("probe_partition_tb: %0d broadcasts, %0d kicks, %0d refused, longest step %0d cycles, longest insert %0d cycles",
             broadcasts, kicks, refusals, longest_step, longest_insert);

    // Random traffic, then slow credits for back pressure
    $display("probe_partition_tb: random traffic");
    random_traffic(3000);
    credit_delay_max = 12;
    random_traffic(1500);
    drain();
    credit_delay_max = 0;
    $display("probe_partition_tb: %0d results, %0d hits, %0d passes, %0d refused as invalid, stash %0d",
             results, hits, passes, invalid_refused, up_stash_used);
    $display("probe_partition_tb: %0d broadcasts, %0d marked lookups, %0d marker slots, %0d kicks, %0d refused",
             broadcasts, marked_lookups, marker_slots, kicks, refusals);
    $display("probe_partition_tb: longest engine step %0d cycles, longest insert %0d cycles", longest_step,
             longest_insert);
    if (int'(up_stash_used) != model.stash_count()) begin
      fail($sformatf("stash holds %0d, expected %0d", up_stash_used, model.stash_count()));
    end
    if (invalid_refused == 0) begin
      fail("no pass came back invalid");
    end

    // Read every field back
    foreach (fields[k]) begin
      lookup(fields[k], field_types[k]);
    end
    drain();

    // Run BIST, which clears the table
    $display("probe_partition_tb: BIST");
    maintenance = 1'b1;
    @(negedge clk);
    dn_bist_start = 1'b1;
    @(negedge clk);
    dn_bist_start = 1'b0;
    if (!up_bist_busy || up_idle) begin
      fail("bist_busy low or idle high after the start");
    end
    start = cycle;
    while (up_bist_busy) @(posedge clk);
    #0.2;
    maintenance = 1'b0;
    $display("probe_partition_tb: BIST took %0d cycles, fail %b", cycle - start, up_bist_fail);
    if (up_bist_fail != 4'd0 || up_stash_used != 4'd0) begin
      fail("BIST failed or left the stash");
    end
    model.clear();
    for (int k = 0; k < fields.size(); k += 7) begin
      lookup(fields[k], field_types[k]);
    end
    drain();

    // Refill a little, then a table clear
    random_traffic(300);
    drain();
    maintenance = 1'b1;
    @(negedge clk);
    dn_clear_start = 1'b1;
    @(negedge clk);
    dn_clear_start = 1'b0;
    if (!up_clear_busy) begin
      fail("clear_busy low after the start");
    end
    while (up_clear_busy) @(posedge clk);
    #0.2;
    maintenance = 1'b0;
    model.clear();
    for (int k = 0; k < fields.size(); k += 5) begin
      lookup(fields[k], field_types[k]);
    end
    drain();

    // Start BIST and a clear in one cycle, where BIST wins
    $display("probe_partition_tb: BIST and clear started together");
    maintenance = 1'b1;
    @(negedge clk);
    dn_bist_start = 1'b1;
    dn_clear_start = 1'b1;
    @(negedge clk);
    dn_bist_start = 1'b0;
    dn_clear_start = 1'b0;
    while (up_bist_busy || up_clear_busy) @(posedge clk);
    idle_cycles(2);
    maintenance = 1'b0;
    if (up_bist_fail != 4'd0) begin
      fail($sformatf("BIST with a clear start failed, fail %b", up_bist_fail));
    end

    // Check every run was seen to its end
    if (busy_runs != 4 || run_open) begin
      fail($sformatf("%0d clear and BIST runs ended, expected 4", busy_runs));
    end

    if (credit_faults != 0) begin
      fail($sformatf("%0d results sent without a result credit", credit_faults));
    end
    if (errors == 0) begin
      $display("probe_partition_tb: PASS");
    end else begin
      $display("probe_partition_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("probe_partition_tb: FAIL, watchdog");
    $finish;
  end

endmodule
