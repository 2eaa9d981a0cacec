// Register port testbench

`timescale 1ps / 1ps

module ctrl_regport_tb;

  import apus_pkg::*;

  localparam int KIND_KEY = 0;
  localparam int KIND_POLICY = 1;
  localparam int KIND_INSERT = 2;
  localparam int KIND_FLOW_CLEAR = 3;
  localparam int KIND_BIST = 4;
  localparam int KIND_CLEAR = 5;

  typedef logic [31:0] word_queue_t[$];

  typedef struct {
    int           kind;
    logic [11:0]  addr;
    logic [31:0]  value;
    logic [127:0] ins_data;
    bit           ins_known;
    int           epoch;
    bit           during_reset;
    time          taken;
  } event_t;

  // Clocks
  int clk_ps = 855;
  int rp_ps = 4000;
  int seed = 1;
  int random_steps = 400;

  logic clk = 1'b0;
  logic clk_rp = 1'b0;
  logic rst_n = 1'b0;
  logic rst_rp_n = 1'b0;

  // Register port
  logic        rp_req = 1'b0;
  logic        rp_we = 1'b0;
  logic [11:0] rp_addr = 12'd0;
  logic [31:0] rp_wdata = 32'd0;
  logic        rp_ack;
  logic [31:0] rp_rdata;

  // Core side
  logic                 rst_sync_n;
  logic                 core_rst_n;
  logic                 block_open = 1'b0;
  logic                 cmd_valid;
  logic [2:0]           cmd_kind;
  logic [127:0]         cmd_data;
  logic [TYPE_BITS-1:0] cmd_type;
  logic [FLOW_BITS-1:0] cmd_flow;
  logic                 cmd_take = 1'b0;
  logic                 pass_valid;
  logic [127:0]         pass_data;
  logic [TYPE_BITS-1:0] pass_type;
  logic [REC_BITS-1:0]  pass_rec;
  logic [FIDX_BITS-1:0] pass_fidx;
  logic                 pass_take = 1'b0;
  logic                 ins_sent = 1'b0;
  logic                 pass_refused = 1'b0;
  logic                 insert_busy;
  logic [3:0]           threshold;
  logic                 bist_request;
  logic                 clear_request;
  logic                 bist_done = 1'b0;
  logic [17:0]          bist_fail = 18'd0;
  logic [2:0]           count_results = 3'd0;
  logic [2:0]           count_hits = 3'd0;
  logic [2:0]           count_matches = 3'd0;
  logic [2:0]           count_invalid = 3'd0;
  logic                 ins_done = 1'b0;
  logic                 ins_refused = 1'b0;
  logic [3:0]           stash_used = 4'd0;

  // Environment controls
  bit take_enable = 1'b1;
  int take_percent = 70;
  bit random_inputs = 1'b0;
  int settle_cycles_max = 300;
  int run_cycles_min = 10;
  int run_cycles_max = 300;

  // Scoreboard
  int          errors = 0;
  int          epoch = 0;
  event_t      events[$];
  int          next_event = 0;
  int          executed = 0;
  int          skipped = 0;
  int          replay_guard_epoch = -1;
  word_queue_t base_values[int];
  word_queue_t pending_values[int];
  longint      model_counter[6];
  int          acks = 0;
  int          reads_checked = 0;
  int          resets_done = 0;
  bit          random_running = 1'b0;

  regport dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_rp        (clk_rp),
    .rst_rp_n      (rst_rp_n),
    .scan_en       (1'b0),
    .rp_req        (rp_req),
    .rp_we         (rp_we),
    .rp_addr       (rp_addr),
    .rp_wdata      (rp_wdata),
    .rp_ack        (rp_ack),
    .rp_rdata      (rp_rdata),
    .rst_sync_n    (rst_sync_n),
    .core_rst_n    (core_rst_n),
    .block_open    (block_open),
    .cmd_valid     (cmd_valid),
    .cmd_kind      (cmd_kind),
    .cmd_data      (cmd_data),
    .cmd_type      (cmd_type),
    .cmd_flow      (cmd_flow),
    .cmd_take      (cmd_take),
    .pass_valid    (pass_valid),
    .pass_data     (pass_data),
    .pass_type     (pass_type),
    .pass_rec      (pass_rec),
    .pass_fidx     (pass_fidx),
    .pass_take     (pass_take),
    .ins_sent      (ins_sent),
    .pass_refused  (pass_refused),
    .insert_busy   (insert_busy),
    .threshold     (threshold),
    .bist_request  (bist_request),
    .clear_request (clear_request),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .count_results (count_results),
    .count_hits    (count_hits),
    .count_matches (count_matches),
    .count_invalid (count_invalid),
    .ins_done      (ins_done),
    .ins_refused   (ins_refused),
    .stash_used    (stash_used)
  );

  // Report a failure
  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // Generate clocks
  initial begin
    if (!$value$plusargs("clk_ps=%d", clk_ps)) begin
      clk_ps = 855;
    end
    if (!$value$plusargs("rp_ps=%d", rp_ps)) begin
      rp_ps = 4000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("steps=%d", random_steps)) begin
      random_steps = 400;
    end
    void'($urandom(seed));
    #($urandom_range(clk_ps));
    forever begin
      #(clk_ps / 2) clk = 1'b1;
      #(clk_ps - clk_ps / 2) clk = 1'b0;
    end
  end

  initial begin
    #($urandom_range(rp_ps) + 1);
    forever begin
      #(rp_ps / 2) clk_rp = 1'b1;
      #(rp_ps - rp_ps / 2) clk_rp = 1'b0;
    end
  end

  // Model register values
  function automatic bit modelled(logic [11:0] addr);
    return addr == REG_THRESHOLD || addr[11:4] == 8'h01 || addr[11:2] == 10'h008;
  endfunction

  function automatic logic [31:0] register_mask(logic [11:0] addr);
    return addr == REG_THRESHOLD ? 32'hf : 32'hffff_ffff;
  endfunction

  function automatic void reset_model();
    for (int addr = 0; addr < 'h40; addr++) begin
      if (modelled(12'(addr))) begin
        base_values[addr] = {32'd0};
        pending_values[addr] = {};
      end
    end
  endfunction

  function automatic void blur_model();
    for (int addr = 0; addr < 'h40; addr++) begin
      if (modelled(12'(addr))) begin
        foreach (pending_values[addr][index]) begin
          base_values[addr].push_back(pending_values[addr][index]);
        end
        pending_values[addr] = {};
      end
    end
  endfunction

  function automatic bit reset_pin_low();
    return !rst_n || !rst_rp_n;
  endfunction

  // Record an acknowledged write
  function automatic void record_write(logic [11:0] addr, logic [31:0] value);
    event_t entry;
    logic [31:0] masked;
    bit known;

    masked = value & register_mask(addr);
    if (modelled(addr)) begin
      if (reset_pin_low()) begin
        base_values[int'(addr)].push_back(masked);
      end else begin
        pending_values[int'(addr)].push_back(masked);
      end
    end

    entry.addr = addr;
    entry.value = value;
    entry.epoch = epoch;
    entry.during_reset = reset_pin_low();
    entry.taken = $time;
    entry.ins_known = 1'b0;
    entry.ins_data = '0;
    if (addr[11:2] == REG_KEY0[11:2]) begin
      entry.kind = KIND_KEY;
    end else if (addr[11:4] == REG_POLICY0[11:4]) begin
      entry.kind = KIND_POLICY;
    end else if (addr == REG_INS_GO) begin
      entry.kind = KIND_INSERT;
      known = 1'b1;
      for (int word = 0; word < 4; word++) begin
        if (pending_values[int'(REG_INS_DATA0) + word].size() > 0) begin
          entry.ins_data[32*word +: 32] = pending_values[int'(REG_INS_DATA0) + word][$];
        end else if (base_values[int'(REG_INS_DATA0) + word].size() == 1) begin
          entry.ins_data[32*word +: 32] = base_values[int'(REG_INS_DATA0) + word][0];
        end else begin
          known = 1'b0;
        end
      end
      entry.ins_known = known;
    end else if (addr == REG_FLOW_CLEAR) begin
      entry.kind = KIND_FLOW_CLEAR;
    end else if (addr == REG_CONTROL && value[0]) begin
      entry.kind = KIND_BIST;
    end else if (addr == REG_CONTROL && value[1]) begin
      entry.kind = KIND_CLEAR;
    end else begin
      return;
    end
    events.push_back(entry);
  endfunction

  // Check read data
  function automatic void check_read(logic [11:0] addr, logic [31:0] value, longint low[6]);
    int key;
    bit found;
    longint high;

    reads_checked++;
    key = int'(addr);
    if (modelled(addr)) begin
      if (pending_values[key].size() > 0) begin
        if (value !== pending_values[key][$]) begin
          fail($sformatf("read 0x%03h gave %08h, expected %08h", addr, value, pending_values[key][$]));
        end
      end else begin
        found = 1'b0;
        foreach (base_values[key][index]) begin
          if (base_values[key][index] === value) begin
            found = 1'b1;
          end
        end
        if (!found) begin
          fail($sformatf("read 0x%03h gave %08h, which no write or reset explains", addr, value));
        end
      end
      base_values[key] = {value};
      pending_values[key] = {};
    end else if (addr == REG_ID) begin
      if (value !== ID_VALUE) begin
        fail($sformatf("ID read gave %08h", value));
      end
    end else if (addr == REG_STATUS) begin
      if (value[31:8] !== 24'd0) begin
        fail($sformatf("STATUS read gave %08h", value));
      end
    end else if (addr == REG_BIST_FAIL) begin
      if (value[31:18] !== 14'd0) begin
        fail($sformatf("BIST_FAIL read gave %08h", value));
      end
    end else if (addr[11:3] == REG_CNT_LOOKUPS[11:3] && addr[2:0] < 3'd6) begin
      high = model_counter[addr[2:0]];
      if (longint'(value) < low[addr[2:0]] || longint'(value) > high) begin
        fail($sformatf("counter 0x%03h read %0d, outside %0d to %0d", addr, value, low[addr[2:0]], high));
      end
    end else if (value !== 32'd0) begin
      fail($sformatf("read of 0x%03h gave %08h, expected zero", addr, value));
    end
  endfunction

  // Issue one request and wait for its acknowledge
  task automatic request(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                         output logic [31:0] rdata);
    longint low[6];
    time    start;

    // Drive just after the edge, as a requester's flops would
    #1;
    rp_req = 1'b1;
    rp_we = we;
    rp_addr = addr;
    rp_wdata = wdata;
    start = $time;
    for (int index = 0; index < 6; index++) begin
      low[index] = model_counter[index] > 16 ? model_counter[index] - 16 : 0;
    end

    forever begin
      @(negedge clk_rp);
      if (!core_rst_n) begin
        for (int index = 0; index < 6; index++) begin
          low[index] = 0;
        end
      end
      if (rp_ack === 1'b1) begin
        break;
      end
      if ($time - start > 400 * longint'(rp_ps) + 4000 * longint'(clk_ps)) begin
        fail($sformatf("request to 0x%03h never acknowledged", addr));
        break;
      end
    end

    acks++;
    rdata = rp_rdata;
    if (!we) begin
      check_read(addr, rdata, low);
    end
    @(posedge clk_rp);
    #1;
    rp_req = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    request(1'b1, addr, value, unused);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] value);
    request(1'b0, addr, 32'd0, value);
  endtask

  // Pick a random request
  function automatic logic [11:0] random_addr();
    int choice;
    choice = $urandom_range(99);
    if (choice < 15) begin
      return REG_KEY0 + 12'($urandom_range(3));
    end else if (choice < 35) begin
      return REG_POLICY0 + 12'($urandom_range(15));
    end else if (choice < 55) begin
      return REG_INS_DATA0 + 12'($urandom_range(3));
    end else if (choice < 65) begin
      return REG_INS_GO;
    end else if (choice < 72) begin
      return REG_FLOW_CLEAR;
    end else if (choice < 80) begin
      return REG_THRESHOLD;
    end else if (choice < 88) begin
      return REG_CNT_LOOKUPS + 12'($urandom_range(5));
    end else if (choice < 90) begin
      return REG_ID;
    end else if (choice < 92) begin
      return REG_STATUS;
    end else if (choice < 94) begin
      return REG_BIST_FAIL;
    end else begin
      return 12'($urandom_range(4095));
    end
  endfunction

  task automatic random_request();
    logic [11:0] addr;
    logic [31:0] value;
    bit we;

    addr = random_addr();
    we = $urandom_range(99) < 60;
    if (addr == REG_CONTROL) begin
      we = 1'b0;
    end
    value = $urandom();
    request(we, addr, value, value);
    repeat ($urandom_range(3)) @(posedge clk_rp);
  endtask

  // Drive the sequencer
  typedef enum int {SETTLE, OPEN, RUN} sequencer_t;
  sequencer_t sequencer = SETTLE;
  int  sequencer_count = 0;
  bit  sequencer_bist = 1'b0;

  always @(posedge clk) begin
    bist_done <= 1'b0;
    if (!core_rst_n) begin
      block_open <= 1'b0;
      sequencer <= SETTLE;
      sequencer_count <= $urandom_range(settle_cycles_max);
    end else begin
      case (sequencer)
        SETTLE: begin
          if (sequencer_count == 0) begin
            block_open <= 1'b1;
            sequencer <= OPEN;
          end else begin
            sequencer_count <= sequencer_count - 1;
          end
        end
        OPEN: begin
          if (bist_request || clear_request) begin
            block_open <= 1'b0;
            sequencer <= RUN;
            sequencer_bist <= bist_request;
            sequencer_count <= $urandom_range(run_cycles_max, run_cycles_min);
            if (bist_request) begin
              bist_fail <= 18'($urandom());
            end
          end
        end
        default: begin
          if (sequencer_count == 0) begin
            block_open <= 1'b1;
            sequencer <= OPEN;
            bist_done <= sequencer_bist;
          end else begin
            sequencer_count <= sequencer_count - 1;
          end
        end
      endcase
    end
  end

  // Drive the datapath inputs
  always @(negedge clk) begin
    cmd_take <= cmd_valid && core_rst_n && take_enable && ($urandom_range(99) < take_percent);
    pass_take <= pass_valid && core_rst_n && take_enable && ($urandom_range(99) < take_percent);
    if (random_inputs) begin
      count_results <= 3'($urandom_range(4));
      count_hits <= 3'($urandom_range(4));
      count_matches <= 3'($urandom_range(4));
      count_invalid <= 3'($urandom_range(4));
      ins_done <= $urandom_range(9) == 0;
      ins_refused <= $urandom_range(29) == 0;
      stash_used <= 4'($urandom_range(8));
    end else begin
      count_results <= 3'd0;
      count_hits <= 3'd0;
      count_matches <= 3'd0;
      count_invalid <= 3'd0;
      ins_done <= 1'b0;
      ins_refused <= 1'b0;
    end
  end

  // Answer each pass
  int answer_delay = -1;
  bit answer_refuse = 1'b0;
  int refuse_percent = 25;
  int answer_min = 20;
  int answer_spread = 150;
  int releases = 0;

  always @(posedge clk) begin
    if (core_rst_n !== 1'b1) begin
      answer_delay = -1;
    end else if (pass_valid === 1'b1 && pass_take) begin
      answer_delay = answer_min + $urandom_range(answer_spread);
      answer_refuse = $urandom_range(99) < refuse_percent;
    end
  end

  always @(negedge clk) begin
    ins_sent <= 1'b0;
    pass_refused <= 1'b0;
    if (answer_delay == 0) begin
      ins_sent <= !answer_refuse;
      pass_refused <= answer_refuse;
      releases++;
    end
    if (answer_delay >= 0) begin
      answer_delay--;
    end
  end

  // Model the counters
  always @(posedge clk) begin
    if (!core_rst_n) begin
      for (int index = 0; index < 6; index++) begin
        model_counter[index] = 0;
      end
    end else begin
      model_counter[0] += count_results;
      model_counter[1] += count_hits;
      model_counter[2] += count_matches;
      model_counter[3] += count_invalid;
      model_counter[4] += ins_done;
      model_counter[5] += ins_refused + pass_refused;
    end
  end

  // Match executed commands against acknowledged writes
  function automatic bit event_matches(event_t entry, int kind, logic [2:0] command, logic [127:0] data,
                                       logic [3:0] ftype, logic [8:0] flow, logic [19:0] rec,
                                       logic [2:0] fidx);
    if (entry.kind != kind) begin
      return 1'b0;
    end
    case (kind)
      KIND_KEY: begin
        return command == CMD_KEY && ftype == {2'b00, entry.addr[1:0]} && data == {96'd0, entry.value};
      end
      KIND_POLICY: begin
        return command == CMD_POLICY && ftype == entry.addr[3:0] && data == {96'd0, entry.value};
      end
      KIND_INSERT: begin
        return command == CMD_PASS && ftype == entry.value[3:0] && fidx == entry.value[6:4]
               && rec == entry.value[27:8] && (!entry.ins_known || data == entry.ins_data);
      end
      KIND_FLOW_CLEAR: begin
        return command == CMD_FLOW_CLEAR && flow == entry.value[8:0];
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  // Tell whether executing entry found next is allowed
  function automatic bit old_entry(int index);
    return events[index].epoch != epoch || events[index].during_reset;
  endfunction

  function automatic string consistent(int found);
    for (int index = next_event; index < found; index++) begin
      if (!old_entry(index)) begin
        return $sformatf("acknowledged write to 0x%03h taken at %0t lost without a reset", events[index].addr,
                         events[index].taken);
      end
    end
    if (old_entry(found)) begin
      for (int index = found + 1; index < events.size(); index++) begin
        if (!old_entry(index)) begin
          return $sformatf("write to 0x%03h taken at %0t executed after the port reopened", events[found].addr,
                           events[found].taken);
        end
      end
    end
    return "";
  endfunction

  // Identical entries can exist, so the first match that keeps the order rules wins
  function automatic void observe(int kind, logic [2:0] command, logic [127:0] data, logic [3:0] ftype,
                                  logic [8:0] flow, logic [19:0] rec, logic [2:0] fidx);
    int    found;
    string problem;
    string first_problem;

    found = -1;
    first_problem = "";
    for (int index = next_event; index < events.size(); index++) begin
      if (found < 0 && event_matches(events[index], kind, command, data, ftype, flow, rec, fidx)) begin
        problem = consistent(index);
        if (problem == "") begin
          found = index;
        end else if (first_problem == "") begin
          first_problem = problem;
        end
      end
    end
    if (found < 0) begin
      if (first_problem != "") begin
        fail(first_problem);
      end else begin
        fail($sformatf("executed command (kind %0d, command %0d) was never acknowledged or came twice",
                       kind, command));
      end
      return;
    end
    skipped += found - next_event;
    next_event = found + 1;
    executed++;
  endfunction

  // A command counts as executed once it leaves the FIFO, even if it waits
  logic command_seen = 1'b0;
  logic pass_seen = 1'b0;

  always @(posedge clk) begin
    command_seen <= cmd_valid === 1'b1;
    pass_seen <= pass_valid === 1'b1;
    if (cmd_valid === 1'b1 && !command_seen) begin
      if (cmd_kind == CMD_KEY) begin
        observe(KIND_KEY, cmd_kind, cmd_data, cmd_type, cmd_flow, 20'd0, 3'd0);
      end else if (cmd_kind == CMD_POLICY) begin
        observe(KIND_POLICY, cmd_kind, cmd_data, cmd_type, cmd_flow, 20'd0, 3'd0);
      end else begin
        observe(KIND_FLOW_CLEAR, cmd_kind, cmd_data, cmd_type, cmd_flow, 20'd0, 3'd0);
      end
    end
    if (pass_valid === 1'b1 && !pass_seen) begin
      observe(KIND_INSERT, CMD_PASS, pass_data, pass_type, 9'd0, pass_rec, pass_fidx);
    end
    if (bist_request === 1'b1) begin
      observe(KIND_BIST, 3'd0, '0, 4'd0, 9'd0, 20'd0, 3'd0);
    end
    if (clear_request === 1'b1) begin
      observe(KIND_CLEAR, 3'd0, '0, 4'd0, 9'd0, 20'd0, 3'd0);
    end
  end

  // Hold commands and passes until taken
  logic         held_valid = 1'b0;
  logic [164:0] held_command;
  logic         held_pass_valid = 1'b0;
  logic [154:0] held_pass;
  logic         core_rst_last = 1'b0;

  always @(posedge clk) begin
    if (held_valid && core_rst_n === 1'b1) begin
      if (cmd_valid !== 1'b1 || {cmd_kind, cmd_data, cmd_type, cmd_flow} !== held_command) begin
        fail("command changed before it was taken");
      end
    end
    if (held_pass_valid && core_rst_n === 1'b1) begin
      if (pass_valid !== 1'b1 || {pass_data, pass_type, pass_rec, pass_fidx} !== held_pass) begin
        fail("pass changed before it was taken");
      end
    end
    held_valid <= cmd_valid === 1'b1 && !cmd_take && core_rst_n === 1'b1;
    held_command <= {cmd_kind, cmd_data, cmd_type, cmd_flow};
    held_pass_valid <= pass_valid === 1'b1 && !pass_take && core_rst_n === 1'b1;
    held_pass <= {pass_data, pass_type, pass_rec, pass_fidx};
    if (core_rst_n === 1'b0 && core_rst_last === 1'b0 && (cmd_valid !== 1'b0 || pass_valid !== 1'b0)) begin
      fail("command or pass presented during core reset");
    end
    core_rst_last <= core_rst_n;
  end

  // Check the hold behind an insert
  // The record ID and field index feed the broadcast, so they must also hold until then.
  bit          insert_open = 1'b0;
  logic [3:0]  threshold_last = 4'd0;
  logic [22:0] open_record;
  int          held_inserts = 0;

  always @(posedge clk) begin
    if (core_rst_n !== 1'b1) begin
      insert_open = 1'b0;
    end else begin
      if (insert_open) begin
        if ((cmd_valid === 1'b1 && !command_seen) || (pass_valid === 1'b1 && !pass_seen)
            || bist_request === 1'b1 || clear_request === 1'b1) begin
          fail("register command executed while an insert waits for its broadcast");
        end
        if (threshold !== threshold_last) begin
          fail("threshold written while an insert waits for its broadcast");
        end
        if ({pass_rec, pass_fidx} !== open_record) begin
          fail("record ID or field index changed before the broadcast");
        end
        if (insert_busy !== 1'b1) begin
          fail("insert_busy low while an insert waits for its broadcast");
        end
        if (ins_sent || pass_refused) begin
          insert_open = 1'b0;
        end
      end
      if (pass_valid === 1'b1 && !pass_seen) begin
        insert_open = 1'b1;
        open_record = {pass_rec, pass_fidx};
        held_inserts++;
      end
    end
    threshold_last = threshold;
  end

  // Track resets
  always @(negedge rst_n or negedge rst_rp_n) begin
    epoch++;
    blur_model();
  end

  bit opened_since_reset = 1'b0;

  always @(negedge core_rst_n) begin
    reset_model();
    opened_since_reset = 1'b0;
  end

  always @(posedge block_open) begin
    opened_since_reset = 1'b1;
  end

  time rst_n_fall = 0;

  always @(negedge rst_n) begin
    rst_n_fall = $time;
  end

  always @(negedge rst_sync_n) begin
    if (rst_n_fall > 0 && $time - rst_n_fall > 3 * clk_ps) begin
      fail("reset took more than 3 clk cycles to reach the core");
    end
  end

  always @(negedge core_rst_n) begin
    if (rst_n_fall > 0 && $time - rst_n_fall > 4 * rp_ps + 4 * clk_ps) begin
      fail($sformatf("core entered reset %0d ps after rst_n fell", $time - rst_n_fall));
    end
  end

  // Record writes as the port takes them
  // The core can execute a write before its acknowledge is sampled, so the
  // bench watches the take inside the port rather than the acknowledge.
  always @(posedge clk_rp) begin
    if (dut.u_rp.take === 1'b1 && rp_we) begin
      record_write(rp_addr, rp_wdata);
    end
  end

  // Check the port protocol
  int  low_edges = 0;
  bit  checks_on = 1'b0;
  bit  ack_last = 1'b0;
  time reopen_deadline = 0;

  always @(posedge clk_rp) begin
    if (reset_pin_low()) begin
      low_edges++;
    end else begin
      low_edges = 0;
    end
    if (checks_on && rp_ack === 1'b1) begin
      if (low_edges >= 4) begin
        fail("acknowledge while the port should be closed");
      end
      if (core_rst_n !== 1'b1) begin
        fail("acknowledge while the core is in reset");
      end
      if (!opened_since_reset) begin
        fail("acknowledge before the clear after reset finished");
      end
      if (ack_last) begin
        fail("acknowledge longer than one cycle");
      end
      if (rp_we && rp_rdata !== 32'd0) begin
        fail("read data not zero on a write acknowledge");
      end
      if (rp_req !== 1'b1) begin
        fail("acknowledge without a request");
      end
    end
    if (checks_on && rp_ack !== 1'b1 && rp_rdata !== 32'd0) begin
      fail("read data not zero outside an acknowledge");
    end
    ack_last = rp_ack === 1'b1 && checks_on;
    if (reopen_deadline != 0) begin
      if (rp_ack === 1'b1) begin
        reopen_deadline = 0;
      end else if ($time > reopen_deadline) begin
        fail("port did not reopen in time after rst_rp_n");
        reopen_deadline = 0;
      end
    end
  end

  // A write waiting when rst_rp_n alone rises is acknowledged within 4 clk_rp
  // plus 4 clk of the port opening, and one more clk_rp cycle for the acknowledge.
  always @(posedge rst_rp_n) begin
    if (rst_n && core_rst_n === 1'b1 && rp_req && rp_we && dut.core_ready) begin
      reopen_deadline = $time + 5 * rp_ps + 4 * clk_ps;
    end
  end

  // Pulse a reset
  task automatic pulse_reset(input int kind, input int length);
    int offset;
    resets_done++;
    #($urandom_range(rp_ps));
    offset = $urandom_range(2 * rp_ps);
    if (kind == 0) begin
      rst_rp_n = 1'b0;
      #(length * rp_ps);
      rst_rp_n = 1'b1;
    end else if (kind == 1) begin
      rst_n = 1'b0;
      #(length * rp_ps);
      rst_n = 1'b1;
    end else begin
      fork
        begin
          rst_n = 1'b0;
          #(length * rp_ps + offset);
          rst_n = 1'b1;
        end
        begin
          #(offset / 2);
          rst_rp_n = 1'b0;
          #(length * rp_ps + $urandom_range(rp_ps));
          rst_rp_n = 1'b1;
        end
      join
    end
  endtask

  function automatic int random_length();
    return $urandom_range(3) == 0 ? 8 + $urandom_range(40) : 8;
  endfunction

  // Wait for everything acknowledged
  task automatic drain();
    take_enable = 1'b1;
    repeat (200) @(posedge clk_rp);
    for (int round = 0; round < 60 && (insert_open || answer_delay >= 0 || pass_valid === 1'b1); round++) begin
      repeat (100) @(posedge clk_rp);
    end
    repeat (50) @(posedge clk_rp);
  endtask

  task automatic check_drained(string phase);
    for (int index = next_event; index < events.size(); index++) begin
      if (events[index].epoch == epoch && !events[index].during_reset) begin
        fail($sformatf("%s: write to 0x%03h acknowledged but never executed", phase, events[index].addr));
      end
    end
  endtask

  // Fill the FIFO behind a stalled command and reset in one phase
  task automatic reset_case(input int kind, input int fill, input int phase);
    logic [31:0] value;
    take_enable = 1'b0;

    if (fill > 0) begin
      write_reg(REG_KEY0, $urandom());
      repeat (4) @(posedge clk_rp);
      for (int index = 0; index < fill; index++) begin
        write_reg(REG_POLICY0 + 12'(index), $urandom());
      end
    end

    fork
      begin
        if (phase == 1) begin
          write_reg(REG_FLOW_CLEAR, $urandom());
        end else if (phase == 2) begin
          read_reg(REG_POLICY0 + 12'($urandom_range(15)), value);
        end
      end
      begin
        repeat ($urandom_range(10)) @(posedge clk);
        pulse_reset(kind, random_length());
        take_enable = 1'b1;
      end
    join

    // Present a request in the first cycle after the port opens
    write_reg(REG_INS_DATA0 + 12'($urandom_range(3)), $urandom());
    read_reg(REG_THRESHOLD, value);
    write_reg(REG_INS_GO, $urandom());
    read_reg(REG_ID, value);
    drain();
    check_drained($sformatf("reset case %0d/%0d/%0d", kind, fill, phase));
  endtask

  // Reset while a table clear holds a full FIFO and one more write waits
  task automatic clear_full_case(input int kind);
    logic [31:0] old_values[8];
    logic [31:0] expected;
    logic [31:0] late;
    logic [31:0] value;
    bit          late_done;

    // Load known policies
    for (int index = 0; index < 8; index++) begin
      old_values[index] = $urandom();
      write_reg(REG_POLICY0 + 12'(8 + index), old_values[index]);
    end
    read_reg(REG_POLICY0 + 12'd15, value);

    // Start a clear long enough to outlast the writes and the reset
    run_cycles_min = 100 * rp_ps / clk_ps + 100;
    run_cycles_max = run_cycles_min;
    write_reg(REG_CONTROL, 32'h2);
    for (int index = 0; index < 8; index++) begin
      write_reg(REG_POLICY0 + 12'(8 + index), $urandom());
    end
    run_cycles_min = 10;
    run_cycles_max = 300;

    // Hold a ninth write across the reset
    late = $urandom();
    late_done = 1'b0;
    fork
      begin
        write_reg(REG_POLICY0 + 12'd15, late);
        late_done = 1'b1;
      end
      begin
        repeat (4) @(posedge clk_rp);
        if (late_done) begin
          fail("write acknowledged with the FIFO full");
        end
        if (dut.u_rp.fifo_full !== 1'b1 || block_open !== 1'b0) begin
          fail("clear case did not reach a full FIFO behind a clear");
        end
        pulse_reset(kind, 8);
      end
    join

    // Reading every policy back also shows the port still answers reads
    for (int index = 0; index < 8; index++) begin
      if (index == 7) begin
        expected = late;
      end else if (kind == 0) begin
        expected = old_values[index];
      end else begin
        expected = 32'd0;
      end
      read_reg(REG_POLICY0 + 12'(8 + index), value);
      if (value !== expected) begin
        fail($sformatf("kind %0d: POLICY%0d reads %08h after the reset, expected %08h", kind, 8 + index,
                       value, expected));
      end
    end
    drain();
    check_drained($sformatf("clear case %0d", kind));
  endtask

  // Check every register once
  task automatic smoke();
    logic [31:0] value;

    $display("== smoke: registers, commands, BIST and status");
    read_reg(REG_ID, value);
    for (int word = 0; word < 16; word++) begin
      write_reg(REG_POLICY0 + 12'(word), $urandom());
    end
    for (int word = 0; word < 4; word++) begin
      write_reg(REG_INS_DATA0 + 12'(word), $urandom());
      write_reg(REG_KEY0 + 12'(word), $urandom());
    end
    write_reg(REG_THRESHOLD, 32'h0000_0035);
    write_reg(REG_INS_GO, $urandom());
    write_reg(REG_FLOW_CLEAR, $urandom());
    for (int word = 0; word < 16; word++) begin
      read_reg(REG_POLICY0 + 12'(word), value);
    end
    for (int word = 0; word < 4; word++) begin
      read_reg(REG_INS_DATA0 + 12'(word), value);
      read_reg(REG_KEY0 + 12'(word), value);
    end
    read_reg(REG_THRESHOLD, value);
    if (threshold !== 4'h5) begin
      fail("threshold output not applied");
    end
    read_reg(REG_INS_GO, value);
    read_reg(REG_FLOW_CLEAR, value);
    read_reg(REG_CONTROL, value);
    read_reg(12'h009, value);
    read_reg(12'h026, value);
    read_reg(12'h036, value);
    read_reg(12'hfff, value);

    // Run a BIST and read its outcome
    write_reg(REG_CONTROL, 32'h3);
    read_reg(REG_STATUS, value);
    if (value[1:0] !== {|bist_fail, 1'b1}) begin
      fail($sformatf("STATUS after BIST is %08h", value));
    end
    read_reg(REG_BIST_FAIL, value);
    if (value !== {14'd0, bist_fail}) begin
      fail($sformatf("BIST_FAIL is %08h, expected %05h", value, bist_fail));
    end
    write_reg(REG_CONTROL, 32'h2);
    read_reg(REG_STATUS, value);
    if (value[0] !== 1'b1) begin
      fail("table clear touched STATUS[0]");
    end

    // Set and clear the sticky bits
    @(negedge clk);
    force ins_refused = 1'b1;
    @(negedge clk);
    release ins_refused;
    force pass_refused = 1'b1;
    @(negedge clk);
    release pass_refused;
    force stash_used = 4'd6;
    read_reg(REG_STATUS, value);
    if (value[7:2] !== 6'b0110_11) begin
      fail($sformatf("STATUS after refusals is %08h", value));
    end
    read_reg(REG_CNT_INS_REFUSED, value);
    if (value !== 32'd2) begin
      fail($sformatf("CNT_INS_REFUSED is %0d", value));
    end
    write_reg(REG_CONTROL, 32'h4);
    read_reg(REG_STATUS, value);
    if (value[3:2] !== 2'b00) begin
      fail($sformatf("STATUS after clear is %08h", value));
    end
    release stash_used;
    drain();
    check_drained("smoke");
  endtask

  // Hold commands behind an insert
  task automatic insert_hold_case();
    logic [31:0] value;
    int released;

    $display("== insert hold: writes and a read behind an insert");
    for (int refused = 0; refused < 2; refused++) begin
      refuse_percent = 100 * refused;
      answer_min = 300;
      answer_spread = 0;
      released = releases;
      write_reg(REG_INS_DATA0 + 12'($urandom_range(3)), $urandom());
      write_reg(REG_INS_GO, $urandom());
      write_reg(REG_POLICY0 + 12'($urandom_range(15)), $urandom());
      write_reg(REG_THRESHOLD, 32'(4'h9 ^ 4'(refused)));
      write_reg(REG_FLOW_CLEAR, $urandom());
      if (releases != released) begin
        fail("writes behind an insert were acknowledged only after its broadcast");
      end
      read_reg(REG_THRESHOLD, value);
      if (releases == released) begin
        fail("read behind an insert answered before its broadcast or refusal");
      end
      if (threshold !== 4'h9 ^ 4'(refused)) begin
        fail("threshold behind an insert not applied");
      end
    end
    refuse_percent = 25;
    answer_min = 20;
    answer_spread = 150;
    drain();
    check_drained("insert hold");
    $display("   %0d inserts held later commands", held_inserts);
  endtask

  // Run everything
  initial begin
    reset_model();
    for (int index = 0; index < 6; index++) begin
      model_counter[index] = 0;
    end

    #1;
    $display("== clk %0d ps, clk_rp %0d ps, seed %0d", clk_ps, rp_ps, seed);
    #(10 * rp_ps);
    rst_n = 1'b1;
    rst_rp_n = 1'b1;
    @(posedge clk_rp);
    checks_on = 1'b1;

    refuse_percent = 0;
    smoke();
    refuse_percent = 25;
    insert_hold_case();

    $display("== reset cases: each reset alone and both, FIFO empty, part full and full");
    for (int kind = 0; kind < 3; kind++) begin
      for (int fill_index = 0; fill_index < 3; fill_index++) begin
        for (int phase = 0; phase < 3; phase++) begin
          reset_case(kind, fill_index == 0 ? 0 : (fill_index == 1 ? 3 : 8), phase);
        end
      end
      $display("   reset kind %0d done, %0d commands executed, %0d discarded", kind, executed, skipped);
    end

    $display("== reset cases during a table clear with the FIFO full and a ninth write held");
    for (int kind = 0; kind < 3; kind++) begin
      clear_full_case(kind);
      $display("   clear case, reset kind %0d done, %0d reads checked", kind, reads_checked);
    end

    $display("== random traffic with random resets, %0d steps", random_steps);
    random_inputs = 1'b1;
    run_cycles_max = 600;
    settle_cycles_max = 400;
    random_running = 1'b1;
    fork
      begin
        while (random_running) begin
          repeat ($urandom_range(500)) @(posedge clk);
          take_enable = !take_enable;
        end
        take_enable = 1'b1;
      end
      begin
        for (int step = 0; step < random_steps; step++) begin
          if ($urandom_range(49) == 0) begin
            write_reg(REG_CONTROL, $urandom_range(1) ? 32'h1 : 32'h2);
          end else begin
            random_request();
          end
          if (step % 100 == 99) begin
            $display("   step %0d: %0d acks, %0d reads checked, %0d resets", step + 1, acks, reads_checked,
                     resets_done);
          end
        end
        random_running = 1'b0;
      end
      begin
        for (int pulse = 0; pulse < random_steps / 20; pulse++) begin
          #($urandom_range(300) * rp_ps);
          pulse_reset($urandom_range(2), random_length());

          // Reset again just after the port opens
          if ($urandom_range(3) == 0) begin
            wait (dut.u_rp.port_open === 1'b1);
            #($urandom_range(3) * rp_ps);
            pulse_reset($urandom_range(2), random_length());
          end
        end
      end
    join
    random_inputs = 1'b0;
    drain();
    repeat (2000) @(posedge clk);
    check_drained("random");

    $display("== %0d acks, %0d reads checked, %0d commands executed, %0d discarded by resets, %0d resets",
             acks, reads_checked, executed, skipped, resets_done);
    $display("== %0d inserts, %0d answered by a broadcast or a refusal", held_inserts, releases);
    if (errors == 0) begin
      $display("PASS ctrl_regport_tb");
    end else begin
      $display("FAIL ctrl_regport_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
