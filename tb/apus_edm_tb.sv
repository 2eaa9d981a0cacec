// Apus-EDM top-level testbench

`timescale 1ns/1ps

module apus_edm_tb;
  import apus_model_pkg::*;

  // Register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h001;
  localparam bit [11:0] ADDR_CONTROL = 12'h002;
  localparam bit [11:0] ADDR_BIST_FAIL = 12'h003;
  localparam bit [11:0] ADDR_KEY0 = 12'h004;
  localparam bit [11:0] ADDR_THRESHOLD = 12'h008;
  localparam bit [11:0] ADDR_POLICY0 = 12'h010;
  localparam bit [11:0] ADDR_INS_DATA0 = 12'h020;
  localparam bit [11:0] ADDR_INS_GO = 12'h024;
  localparam bit [11:0] ADDR_FLOW_CLEAR = 12'h025;
  localparam bit [11:0] ADDR_CNT_LOOKUPS = 12'h030;
  localparam bit [11:0] ADDR_CNT_HITS = 12'h031;
  localparam bit [11:0] ADDR_CNT_MATCHES = 12'h032;
  localparam bit [11:0] ADDR_CNT_INVALID = 12'h033;
  localparam bit [11:0] ADDR_CNT_INS_DONE = 12'h034;
  localparam bit [11:0] ADDR_CNT_INS_REFUSED = 12'h035;
  localparam bit [31:0] ID_VALUE = 32'h4544_4d01;

  // Field types used by the bench
  localparam bit [3:0] TYPE_TEXT = 4'd0;
  localparam bit [3:0] TYPE_CARD = 4'd1;
  localparam bit [3:0] TYPE_CODE = 4'd2;
  localparam bit [3:0] TYPE_BOOK = 4'd3;
  localparam bit [3:0] TYPE_BANK = 4'd4;
  localparam bit [3:0] TYPE_NAME = 4'd5;
  localparam bit [3:0] TYPE_OFF = 4'd6;
  localparam bit [3:0] TYPE_PIN = 4'd7;

  // Command kinds with a place in the candidate order
  localparam int CMD_INSERT = 1;
  localparam int CMD_KEY = 2;
  localparam int CMD_POLICY = 3;
  localparam int CMD_FLOW = 4;
  localparam int CMD_CLEAR = 5;
  localparam int CMD_THRESHOLD = 6;

  // Traffic shapes
  localparam int TRAFFIC_QUEUE = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_SPARSE = 2;
  localparam int TRAFFIC_PAIRED = 3;
  localparam int TRAFFIC_VIRUS = 4;
  localparam int TRAFFIC_VICTIM = 5;
  localparam int TRAFFIC_AIMED = 6;
  localparam int TRAFFIC_WATCH = 7;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // Power-virus window
  localparam int VIRUS_LEAD_CYCLES = 40;
  localparam int VIRUS_CYCLES = 7000;
  localparam int WORKLOAD_CYCLES = 50000;
  localparam int LOAD_RECORDS = 1000;

  // One group in this many leaves a lane free for a hash pass. It must be shorter
  // than the pass's fallback wait and longer than an insert's service time.
  localparam int VIRUS_PASS_INTERVAL = 64;

  // Longest chain that a virus insert may start, so that its engine is idle again
  // before the next broadcast
  localparam int VIRUS_KICKS_MAX = 6;

  // Measure tag of the virus window
  localparam int MEASURE_VIRUS = 5;

  // Table clear bound
  localparam int CLEAR_CYCLES = 280;

  // Fallback test
  localparam int FALLBACK_INSERTS = 4;
  localparam int PASS_WAIT = 96;

  // Allowance for the port's synchronizer and the stages between the execution
  // of an INS_GO and ex_ready, which the ports do not show
  localparam int PASS_SYNC_CYCLES = 24;

  // An insert's place at most this long after its INS_GO is executed, with
  // pe_ready high and the insert before it finished, and the return of a read's
  // data across the port, in clk cycles
  localparam int PLACE_CYCLES = 121;
  localparam int READ_RETURN_CYCLES = 47;

  // Start trial of the fingerprint-bit search for each bit, which only saves run time
  localparam int unsigned SPLIT_HINT [40] = '{
    200808, 57025, 285336, 89819, 123623, 252746, 202456, 193241, 53719, 184558, 38990, 142174,
    101785, 37477, 181704, 297604, 74690, 163161, 166596, 74454, 71971, 363573, 215422, 122163,
    256514, 56062, 349909, 29256, 115680, 88328, 142633, 247391, 508765, 109879, 82357, 186580,
    28297, 101374, 73748, 252545
  };

  typedef struct {
    bit [127:0] data;
    bit [3:0] ftype;
    bit [8:0] flow;
    bit [15:0] seq;
    int measure;
    int tag;
    longint index;
    longint accept_cycle;
  } candidate_s;

  typedef struct {
    bit [3:0] valid;
    candidate_s lane [4];
  } group_s;

  typedef struct {
    int kind;
    int index;
    bit [31:0] value;
    bit [127:0] data;
    bit [3:0] ftype;
    bit [2:0] fidx;
    bit [19:0] rec;
    longint earliest;
    longint fence;
  } command_s;

  typedef struct {
    bit [127:0] text;
    int len;
    bit [3:0] ftype;
  } ident_s;

  typedef struct {
    int tag;
    bit [1:0] status;
    bit [19:0] rec;
    bit [2:0] fidx;
    bit match;
    bit [7:0] fmap;
  } record_s;

  // Design ports
  logic clk = 1'b0;
  logic clk_rp = 1'b0;
  logic rst_n = 1'b0;
  logic rst_rp_n = 1'b0;
  logic [3:0] ex_valid = '0;
  logic [3:0] ex_ready;
  logic [511:0] ex_data = '0;
  logic [15:0] ex_type = '0;
  logic [35:0] ex_flow = '0;
  logic [63:0] ex_seq = '0;
  logic [3:0] pe_valid;
  logic pe_ready = 1'b0;
  logic [35:0] pe_flow;
  logic [63:0] pe_seq;
  logic [15:0] pe_type;
  logic [7:0] pe_status;
  logic [79:0] pe_rec;
  logic [11:0] pe_fidx;
  logic [3:0] pe_match;
  logic [31:0] pe_fmap;
  logic rp_req = 1'b0;
  logic rp_we = 1'b0;
  logic [11:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic rp_ack;
  logic [31:0] rp_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Pin values from the bench procedures. Module code copies them onto the
  // pins, because the simulator does not always propagate a class method's
  // write to a module variable into the design's combinational logic.
  event pins_changed;

  // Raised at each clk edge once the bench has sampled the outputs. Test code
  // waits on it instead of the edge, because at the edge itself the order of
  // the two processes is up to the simulator.
  event core_sampled;
  logic [3:0] drive_ex_valid = '0;
  logic [511:0] drive_ex_data = '0;
  logic [15:0] drive_ex_type = '0;
  logic [35:0] drive_ex_flow = '0;
  logic [63:0] drive_ex_seq = '0;
  logic drive_pe_ready = 1'b0;
  logic drive_rp_req = 1'b0;
  logic drive_rp_we = 1'b0;
  logic [11:0] drive_rp_addr = '0;
  logic [31:0] drive_rp_wdata = '0;
  logic drive_rst_n = 1'b0;
  logic drive_rst_rp_n = 1'b0;

  apus_edm dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_rp(clk_rp),
    .rst_rp_n(rst_rp_n),
    .ex_valid(ex_valid),
    .ex_ready(ex_ready),
    .ex_data(ex_data),
    .ex_type(ex_type),
    .ex_flow(ex_flow),
    .ex_seq(ex_seq),
    .pe_valid(pe_valid),
    .pe_ready(pe_ready),
    .pe_flow(pe_flow),
    .pe_seq(pe_seq),
    .pe_type(pe_type),
    .pe_status(pe_status),
    .pe_rec(pe_rec),
    .pe_fidx(pe_fidx),
    .pe_match(pe_match),
    .pe_fmap(pe_fmap),
    .rp_req(rp_req),
    .rp_we(rp_we),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(rp_ack),
    .rp_rdata(rp_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  real period_ns = 0.8547;
  real rp_period_ns = 4.0;
  real clk_hold_ns = 0.15;
  real rp_hold_ns = 0.5;
  int unsigned seed = 1;
  bit debug = 1'b0;

  // Bench state
  apus_model model;
  apus_model plan;
  int errors = 0;
  longint cycle = 0;
  longint rp_cycle = 0;
  bit judge = 1'b0;
  bit [63:0] rng_state = 64'h2545_f491_4f6c_dd1d;

  candidate_s accepted [$];
  group_s group_queue [$];
  command_s place_queue [$];
  command_s threshold_queue [$];
  ident_s pool [$];
  ident_s pool_new [$];
  record_s trace [$];

  group_s current;
  bit presenting = 1'b0;
  longint acc_count = 0;
  longint del_count = 0;
  int traffic = TRAFFIC_QUEUE;
  longint traffic_count = 0;
  int gap_percent = 0;
  int pe_ready_percent = 100;
  int hit_percent = 50;
  int invalid_percent = 10;
  bit random_lanes = 1'b0;
  bit add_lanes = 1'b0;
  int flow_span = 512;
  int measure_tag = 0;
  bit trace_on = 1'b0;
  int trace_tag = 0;
  ident_s victim;
  ident_s watched [$];
  bit [8:0] watch_flow = '0;
  int free_interval = 0;
  ident_s aimed [$];
  bit [15:0] flow_seq_next [512];
  bit [15:0] flow_seq_seen [512];
  bit flow_seq_known [512];

  // Figures and measurement windows
  bit window_on = 1'b0;
  longint window_cycles = 0;
  longint window_accepted = 0;

  // Virus bookkeeping at the ports
  bit virus_watch = 1'b0;
  bit [39:0] pass_fps [$];
  longint virus_pass_groups = 0;
  longint virus_passless_groups = 0;
  longint virus_repeated_cycles = 0;
  longint virus_empty_cycles = 0;
  bit hit_known [2];
  longint hit_accept [2];
  bit [8:0] hit_flow [2];
  bit [19:0] hit_rec [2];
  longint delay_group = -1;
  int delay_latency = -1;
  bit delay_rise = 1'b0;
  bit delay_conflict = 1'b0;
  longint virus_conflict_hits = 0;
  longint virus_cooc_delays = 0;
  longint virus_other_delays = 0;

  // Stalls of full-group traffic
  bit stall_watch = 1'b0;
  longint stall_cycles = 0;
  longint stall_episodes = 0;
  longint stall_last = -1;
  longint stall_gap_min = NEVER;
  longint stall_first = -1;
  int latency_max [5];
  int latency_min [5];

  // Output history for the hold rule
  bit [3:0] last_valid = '0;
  bit last_ready = 1'b1;
  logic [3:0] sampled_ready = '0;
  bit [251:0] last_outputs = '0;

  // Reset observation
  realtime core_fall_time = 0.0;
  int core_fall_edges = 0;
  int core_fall_rp_edges = 0;
  int port_fall_rp_edges = 0;
  bit core_reopen_wait = 1'b0;
  longint core_rise_cycle = 0;
  realtime early_ack_time = -1.0;
  longint clear_cycles_last = 0;
  longint ready_low_cycles = 0;
  longint ready_low_longest = 0;
  longint ready_fall_cycle = 0;
  longint ready_rise_cycle = 0;
  longint last_delivery_cycle = 0;

  // Register port state
  bit rp_busy = 1'b0;
  longint take_cycle = 0;
  realtime rp_edge_time = 0.0;
  bit last_ack = 1'b0;
  bit [31:0] ins_data [4];
  int read_latency_min = 1000;
  int read_latency_max = 0;
  bit write_timing_strict = 1'b0;
  int status_low = 0;
  bit status_low_known = 1'b1;
  bit ram_fault = 1'b0;
  bit [31:0] bist_fail_expected = '0;
  bit [31:0] base_policy [16];
  bit [31:0] base_key [4];
  int next_rec = 1;

  // Flags shared between a test and the helper process it forks
  bit shared_running = 1'b0;
  bit shared_finished = 1'b0;
  bit shared_done = 1'b0;
  int shared_count = 0;
  realtime shared_ack_time = 0.0;
  bit [31:0] shared_rdata = '0;

  // Bench procedures are class methods so that the simulator compiles each
  // once instead of copying it into every caller
  class bench_steps;

    // Random numbers. Let at most one call in each expression draw them, because the
    // order in which operands and arguments are evaluated is not defined and
    // differs between the simulator and Verilator.
    function automatic bit [31:0] random32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[63:32];
    endfunction

    function automatic int below(int n);
      return int'(random32() % 32'(n));
    endfunction

    function automatic bit chance(int percent);
      return below(100) < percent;
    endfunction

    // Reporting
    function automatic void fail(string text);
      errors++;
      if (errors <= 25) begin
        $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
      end
      if (errors == 60) begin
        $display("BENCH FAIL: too many errors, run stopped");
        $fatal(1, "bench stopped after %0d errors", errors);
      end
    endfunction

    function automatic void note(string text);
      $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
    endfunction

    // Field generation
    function automatic bit [7:0] digit_char(int d);
      return 8'(48 + d);
    endfunction

    function automatic bit [7:0] random_alnum(bit upper_only);
      int r;
      r = below(upper_only ? 36 : 62);
      if (r < 10) return digit_char(r);
      if (r < 36) return 8'(65 + r - 10);
      return 8'(97 + r - 36);
    endfunction

    function automatic ident_s make_ident(bit [3:0] ftype);
      ident_s id;
      bit [7:0] c [16];
      int len;
      int sum;
      int value;

      for (int j = 0; j < 16; j++) c[j] = 8'h00;
      case (ftype)
        TYPE_CARD: begin
          len = 12 + below(5);
          for (int j = 0; j < len; j++) c[j] = digit_char(below(10));
          sum = 0;
          for (int i = 1; i < len; i++) begin
            value = int'(c[len-1-i]) - 48;
            if (i % 2 == 1) begin
              value = 2 * value;
              if (value > 9) value -= 9;
            end
            sum += value;
          end
          c[len-1] = digit_char((10 - sum % 10) % 10);
        end
        TYPE_CODE: begin
          len = 1 + below(16);
          for (int j = 0; j < len; j++) c[j] = random_alnum(1);
        end
        TYPE_BOOK: begin
          len = 10;
          for (int j = 0; j < len; j++) c[j] = digit_char(below(10));
          sum = 0;
          for (int i = 1; i < len; i++) sum += (i + 1) * (int'(c[len-1-i]) - 48);
          value = (11 - sum % 11) % 11;
          c[len-1] = (value == 10) ? 8'h58 : digit_char(value);
        end
        TYPE_BANK: begin
          len = 8 + below(9);
          sum = 0;
          for (int j = 0; j < len - 2; j++) begin
            c[j] = digit_char(below(10));
            sum = (sum * 10 + int'(c[j]) - 48) % 97;
          end
          value = (1 - (sum * 100) % 97 + 97) % 97;
          c[len-2] = digit_char(value / 10);
          c[len-1] = digit_char(value % 10);
        end
        TYPE_NAME: begin
          len = 4 + below(9);
          for (int j = 0; j < len; j++) c[j] = random_alnum(0);
        end
        TYPE_PIN: begin
          len = 6 + below(4);
          for (int j = 0; j < len; j++) c[j] = digit_char(below(10));
        end
        default: begin
          len = 1 + below(16);
          for (int j = 0; j < len; j++) c[j] = 8'(32 + below(95));
        end
      endcase

      id.text = '0;
      for (int j = 0; j < len; j++) id.text[8*j +: 8] = c[j];
      id.len = len;
      id.ftype = ftype;
      return id;
    endfunction

    // Render an identifier with padding, dropped separators and folded case
    function automatic bit [127:0] render(ident_s id, bit decorate);
      bit [7:0] out [16];
      bit [7:0] choices [5];
      bit [31:0] policy;
      bit [7:0] c;
      int count;
      int spare;
      int options;
      bit [127:0] data;

      policy = base_policy[id.ftype];
      options = 0;
      choices[options++] = 8'h00;
      if (policy[2]) choices[options++] = 8'h20;
      if (policy[3]) choices[options++] = 8'h2d;
      if (policy[4]) choices[options++] = 8'h2e;
      if (policy[5]) choices[options++] = 8'h2f;

      count = 0;
      spare = 16 - id.len;
      for (int j = 0; j < id.len; j++) begin
        while (decorate && spare > 0 && chance(15)) begin
          out[count++] = choices[below(options)];
          spare--;
        end
        c = id.text[8*j +: 8];
        if (decorate && policy[1] && is_upper(c) && chance(50)) c = c + 8'h20;
        out[count++] = c;
      end
      while (decorate && spare > 0 && chance(15)) begin
        out[count++] = choices[below(options)];
        spare--;
      end

      data = '0;
      for (int j = 0; j < count; j++) data[8*j +: 8] = out[j];
      return data;
    endfunction

    function automatic bit [127:0] random_bytes();
      bit [127:0] data;
      int len;
      data = '0;
      len = below(17);
      for (int j = 0; j < len; j++) data[8*j +: 8] = 8'(below(256));
      return data;
    endfunction

    function automatic bit [3:0] random_enabled_type();
      bit [3:0] types [7];
      types = '{TYPE_TEXT, TYPE_CARD, TYPE_CODE, TYPE_BOOK, TYPE_BANK, TYPE_NAME, TYPE_PIN};
      return types[below(7)];
    endfunction

    // Identifier whose two buckets both lie in rows 0 to 7, to crowd a small
    // part of the table and reach long kick chains and the stash quickly. With
    // two_banks the buckets also lie in banks 0 and 3, and so does every kick
    // among such entries, because alt() of each of them changes the bank by 3.
    function automatic ident_s make_crowded(bit [3:0] ftype, bit two_banks = 1'b0);
      ident_s id;
      key_s k;
      for (int tries = 0; tries < 200000; tries++) begin
        id = make_ident(ftype);
        k = plan.key_of(id.text, ftype);
        if (two_banks && (k.b1[9] != k.b1[8] || k.fp[39:38] != 2'b11)) continue;
        if (k.valid && k.b1[7:3] == 5'd0 && k.fp[37:33] == 5'd0 && plan.find(k) < 0) return id;
      end
      fail("no crowded identifier found");
      return id;
    endfunction

    // Identifier not in the table whose lookup reads banks 0 and 3
    function automatic ident_s make_aimed(bit [3:0] ftype);
      ident_s id;
      key_s k;
      for (int tries = 0; tries < 4000; tries++) begin
        id = make_ident(ftype);
        k = plan.key_of(id.text, ftype);
        if (k.valid && k.b1[9] == k.b1[8] && k.fp[39:38] == 2'b11 && plan.find(k) < 0) return id;
      end
      fail("no identifier on banks 0 and 3 found");
      return id;
    endfunction

    // Extractor side
    function automatic candidate_s make_candidate(bit [127:0] data, bit [3:0] ftype, bit [8:0] flow);
      candidate_s c;
      c.data = data;
      c.ftype = ftype;
      c.flow = flow;
      c.seq = '0;
      c.measure = measure_tag;
      c.tag = trace_tag;
      c.index = -1;
      c.accept_cycle = -1;
      return c;
    endfunction

    function automatic bit [8:0] random_flow();
      return 9'(below(flow_span));
    endfunction

    function automatic bit [8:0] class_flow(int macro);
      bit [8:0] flow;
      flow = 9'(below(512));
      flow[0] = macro[0];
      flow[8] = macro[0];
      return flow;
    endfunction

    function automatic candidate_s hit_candidate(bit [8:0] flow);
      ident_s id;
      result_s r;
      id = pool[0];
      for (int tries = 0; tries < 16; tries++) begin
        id = pool[below(pool.size())];
        r = plan.lookup(render(id, 0), id.ftype);
        if (r.status == RESULT_HIT) break;
      end
      return make_candidate(render(id, 1), id.ftype, flow);
    endfunction

    // Keep the field in the candidate struct, not in a plain variable. Verilator
    // 5.046 loses a store to a plain variable made in a loop that also calls
    // methods, and then presented every miss as an empty field.
    function automatic candidate_s miss_candidate(bit [8:0] flow);
      ident_s id;
      result_s r;
      candidate_s c;
      for (int tries = 0; tries < 16; tries++) begin
        id = make_ident(random_enabled_type());
        c = make_candidate(render(id, 1), id.ftype, flow);
        r = plan.lookup(c.data, id.ftype);
        if (r.status != RESULT_HIT) break;
      end
      if (c.data == '0) fail("miss candidate with an empty field");
      return c;
    endfunction

    // Valid field that misses
    function automatic candidate_s valid_miss(bit [8:0] flow);
      ident_s id;
      result_s r;
      candidate_s c;
      for (int tries = 0; tries < 64; tries++) begin
        id = make_ident(random_enabled_type());
        c = make_candidate(render(id, 1), id.ftype, flow);
        r = plan.lookup(c.data, id.ftype);
        if (r.status == RESULT_MISS) break;
      end
      if (r.status != RESULT_MISS) fail("no valid miss candidate found");
      return c;
    endfunction

    // Hit on another identifier
    function automatic candidate_s other_hit(bit [8:0] flow, candidate_s first);
      candidate_s c;
      key_s k1;
      key_s k2;
      k1 = plan.key_of(first.data, first.ftype);
      for (int tries = 0; tries < 16; tries++) begin
        c = hit_candidate(flow);
        k2 = plan.key_of(c.data, c.ftype);
        if (k2.fp != k1.fp) break;
      end
      return c;
    endfunction

    function automatic candidate_s random_candidate();
      int pick;
      candidate_s c;
      pick = below(100);
      if (pick < hit_percent && pool.size() > 0) return hit_candidate(random_flow());
      if (pick < hit_percent + invalid_percent) begin
        c = make_candidate(random_bytes(), 4'd0, 9'd0);
        c.ftype = 4'(below(16));
        c.flow = random_flow();
        return c;
      end
      return miss_candidate(random_flow());
    endfunction

    function automatic group_s make_traffic_group();
      group_s g;
      candidate_s other;
      int lane;
      g.valid = 4'h0;
      case (traffic)
        TRAFFIC_RANDOM: begin
          g.valid = random_lanes ? 4'(below(16)) : 4'hf;
          for (int l = 0; l < 4; l++) begin
            if (g.valid[l]) g.lane[l] = random_candidate();
          end
        end
        TRAFFIC_SPARSE, TRAFFIC_PAIRED: begin
          g.valid = 4'hf;
          for (int l = 0; l < 4; l++) g.lane[l] = miss_candidate(random_flow());
          if (traffic == TRAFFIC_SPARSE && traffic_count % 2 == 0 && pool.size() > 0) begin
            lane = below(4);
            g.lane[lane] = hit_candidate(random_flow());
          end
          if (traffic == TRAFFIC_PAIRED && pool.size() > 0) begin
            lane = below(4);
            g.lane[lane] = hit_candidate(class_flow(int'(traffic_count % 2)));
          end
        end
        TRAFFIC_VIRUS: begin
          bit [39:0] taken [$];
          bit [3:0] hits;
          key_s k;
          g.valid = 4'hf;
          hits = 4'h0;
          taken = pass_fps;

          // One hit on each flow-table macro in every second group
          if (traffic_count % 2 == 0 && pool.size() > 1) begin
            lane = below(4);
            g.lane[lane] = hit_candidate(class_flow(0));
            hits[lane] = 1'b1;
            other = other_hit(class_flow(1), g.lane[lane]);
            lane = (lane + 1 + below(3)) % 4;
            g.lane[lane] = other;
            hits[lane] = 1'b1;
          end
          for (int l = 0; l < 4; l++) begin
            if (hits[l]) begin
              k = plan.key_of(g.lane[l].data, g.lane[l].ftype);
              taken.push_back(k.fp);
            end
          end

          // Draw each miss until it is new, since short fields repeat
          for (int l = 0; l < 4; l++) begin
            if (hits[l]) continue;
            for (int tries = 0; tries < 16; tries++) begin
              g.lane[l] = valid_miss(random_flow());
              k = plan.key_of(g.lane[l].data, g.lane[l].ftype);
              if (!(k.fp inside {taken})) break;
            end
            taken.push_back(k.fp);
          end
        end
        TRAFFIC_VICTIM: begin
          g.valid = 4'hf;
          for (int l = 0; l < 4; l++) g.lane[l] = make_candidate(render(victim, 1), victim.ftype, 9'(l));
        end
        TRAFFIC_AIMED: begin
          g.valid = 4'hf;
          for (int l = 0; l < 4; l++) begin
            ident_s id;
            id = aimed[below(aimed.size())];
            g.lane[l] = make_candidate(render(id, 1), id.ftype, 9'd0);
            g.lane[l].flow = random_flow();
          end

          // Stored entries, among them the one that the engine carries
          if (traffic_count % 2 == 0 && pool.size() > 0) begin
            other = hit_candidate(random_flow());
            g.lane[below(4)] = other;
          end
        end
        TRAFFIC_WATCH: begin
          g.valid = 4'hf;
          g.lane[0] = make_candidate(render(victim, 1), victim.ftype, watch_flow);
          other = make_candidate(render(watched[traffic_count % watched.size()], 1), 4'd0, watch_flow);
          other.ftype = watched[traffic_count % watched.size()].ftype;
          g.lane[1] = other;
          for (int l = 2; l < 4; l++) g.lane[l] = random_candidate();
        end
        default: ;
      endcase

      // Leave a free place for a hash pass at a fixed interval. Virus groups with
      // hits are even, so the free place never drops a hit.
      if (free_interval > 0 && traffic_count % free_interval == free_interval - 1) begin
        lane = (traffic == TRAFFIC_WATCH) ? 2 + below(2) : below(4);
        g.valid[lane] = 1'b0;
      end
      traffic_count++;
      return g;
    endfunction

    function automatic void stamp_lane(int lane);
      bit [8:0] flow;
      flow = current.lane[lane].flow;
      current.lane[lane].seq = flow_seq_next[flow];
      flow_seq_next[flow]++;
    endfunction

    // Core clock edge: acceptance, results and reset rules
    function automatic void core_sample();
      logic [3:0] ready;
      logic [3:0] valid;
      bit [251:0] outputs;
      int lanes;

      cycle++;
      ready = ex_ready;
      sampled_ready = ready;
      valid = pe_valid;

      // Check the reset rules
      if (rst_n === 1'b0) begin
        core_fall_edges++;
        if (judge && core_fall_edges >= 4 && ready !== 4'h0) fail("ex_ready still high 3 clk cycles after rst_n fell");
        if (judge && $realtime - core_fall_time > 4.0 * rp_period_ns + 5.0 * period_ns && valid !== 4'h0) begin
          fail("pe_valid high while the core is in reset");
        end
      end else if (core_reopen_wait) begin
        if (ready === 4'hf) begin
          core_reopen_wait = 1'b0;
          macro_activity_pkg::watch_engine(1'b1);
          clear_cycles_last = cycle - core_rise_cycle;
          if (debug) $display("DBG ex_ready rose at %0.3f, %0d cycles after reset", $realtime, clear_cycles_last);
          if (judge && clear_cycles_last < 128) begin
            fail($sformatf("ex_ready rose %0d cycles after reset, before a full clear", clear_cycles_last));
          end
          if (judge && early_ack_time >= 0.0 && early_ack_time < $realtime - 2.0 * period_ns) begin
            fail($sformatf("rp_ack at %0.3f ns, before the clear after reset had finished", early_ack_time));
          end
          early_ack_time = -1.0;
        end else if (judge && valid !== 4'h0) begin
          fail("pe_valid high during the clear after reset");
        end
      end

      if (judge && rst_n === 1'b1 && !$isunknown(ready)) begin
        if (ready !== 4'h0 && ready !== 4'hf) fail($sformatf("ex_ready bits differ: %b", ready));
        if (ready !== 4'h0 && ready_low_cycles > 0) ready_rise_cycle = cycle;
        if (ready === 4'h0) ready_low_cycles++;
        else ready_low_cycles = 0;
        if (ready === 4'h0 && ready_low_cycles == 1) ready_fall_cycle = cycle;
        if (ready_low_cycles > ready_low_longest) ready_low_longest = ready_low_cycles;
      end else if (judge && rst_n === 1'b1) begin
        fail("ex_ready unknown");
      end

      // Take the presented group
      lanes = 0;
      if (presenting && ready === 4'hf) begin
        if (virus_watch) virus_group();
        for (int l = 0; l < 4; l++) begin
          if (current.valid[l]) begin
            candidate_s c;
            c = current.lane[l];
            c.index = acc_count;
            c.accept_cycle = cycle;
            acc_count++;
            if (debug) $display("DBG accept cycle %0d at %0.3f lane %0d flow %h idx %0d", cycle, $realtime, l, c.flow, c.index);
            accepted.push_back(c);
            lanes++;
          end
        end
        presenting = 1'b0;
      end
      if (window_on) begin
        window_cycles++;
        window_accepted += longint'(lanes);
        if (virus_watch && lanes == 0) virus_empty_cycles++;
      end
      if (stall_watch) stall_sample(presenting && ready !== 4'hf);

      // Check and take results
      if (!judge) return;
      outputs = {pe_flow, pe_seq, pe_type, pe_status, pe_rec, pe_fidx, pe_match, pe_fmap};
      if ($isunknown(valid)) begin
        if (rst_n === 1'b1 && !core_reopen_wait) fail("pe_valid unknown");
        return;
      end
      if (valid != 4'h0 && valid != 4'h1 && valid != 4'h3 && valid != 4'h7 && valid != 4'hf) begin
        fail($sformatf("pe_valid lanes not contiguous: %b", valid));
      end
      if (last_valid != 4'h0 && !last_ready && rst_n === 1'b1) begin
        if (valid != last_valid || outputs !== last_outputs) fail("pe_ outputs changed while pe_ready was low");
      end
      for (int l = 0; l < 4; l++) begin
        if (valid[l]) begin
          if ($isunknown(pe_status[2*l +: 2])) fail($sformatf("pe_status lane %0d unknown", l));
          else if (pe_status[2*l +: 2] == 2'd3) fail($sformatf("pe_status lane %0d is 3", l));
          else if (pe_status[2*l +: 2] != RESULT_HIT) begin
            if (pe_rec[20*l +: 20] !== '0 || pe_fidx[3*l +: 3] !== '0 || pe_match[l] !== 1'b0 || pe_fmap[8*l +: 8] !== '0) begin
              fail($sformatf("lane %0d carries record fields without a hit", l));
            end
          end
        end
      end
      if (debug && valid != 0) $display("DBG cycle %0d pe_valid %b ready %b flow0 %h ex_ready %b ex_valid %b", cycle, valid, pe_ready, pe_flow[8:0], ready, ex_valid);
      if (pe_ready) begin
        for (int l = 0; l < 4; l++) begin
          if (valid[l]) deliver(l);
        end
        if (valid != 4'h0) last_delivery_cycle = cycle;
      end
      last_valid = valid;
      last_ready = pe_ready;
      last_outputs = outputs;
    endfunction

    // Check an accepted virus group for four distinct identifiers. A group with a
    // free place is taken to carry the pass of the oldest insert not yet placed.
    function automatic void virus_group();
      bit [39:0] fps [$];
      key_s k;
      bit repeated;
      int lanes;

      lanes = 0;
      for (int l = 0; l < 4; l++) begin
        if (current.valid[l]) begin
          k = plan.key_of(current.lane[l].data, current.lane[l].ftype);
          fps.push_back(k.fp);
          lanes++;
        end
      end
      if (lanes < 4) begin
        if (pass_fps.size() > 0) fps.push_back(pass_fps.pop_front());
        else if (window_on) virus_passless_groups++;
        if (window_on) virus_pass_groups++;
      end
      if (!window_on) return;
      repeated = 1'b0;
      for (int i = 0; i < fps.size(); i++) begin
        for (int j = i + 1; j < fps.size(); j++) if (fps[i] == fps[j]) repeated = 1'b1;
      end
      if (repeated) virus_repeated_cycles++;
    endfunction

    // Follow the latency of the virus results. A rise means that the result stream
    // was delayed, and it counts as a flow-table conflict where the group holds a
    // hit on a macro that took a hit in the group before or earlier in its own.
    function automatic void virus_delay(candidate_s c, logic [1:0] status, logic [19:0] rec, int latency);
      int m;
      if (c.accept_cycle != delay_group) begin
        close_delay_group();
        delay_rise = delay_latency >= 0 && latency > delay_latency;
        delay_conflict = 1'b0;
        delay_group = c.accept_cycle;
      end else if (latency > delay_latency) begin
        delay_rise = 1'b1;
      end
      delay_latency = latency;
      if (status !== RESULT_HIT) return;
      m = int'(c.flow[0]);
      if (hit_known[m] && c.accept_cycle - hit_accept[m] <= 1 && (c.flow != hit_flow[m] || rec !== hit_rec[m])) begin
        virus_conflict_hits++;
        delay_conflict = 1'b1;
      end
      hit_known[m] = 1'b1;
      hit_accept[m] = c.accept_cycle;
      hit_flow[m] = c.flow;
      hit_rec[m] = rec;
    endfunction

    function automatic void close_delay_group();
      if (delay_rise && delay_conflict) virus_cooc_delays++;
      else if (delay_rise) virus_other_delays++;
      delay_rise = 1'b0;
    endfunction

    // Extractor stalls
    function automatic void stall_sample(bit stalled);
      if (!stalled) return;
      stall_cycles++;
      if (cycle != stall_last + 1) begin
        if (stall_last >= 0 && cycle - stall_last < stall_gap_min) stall_gap_min = cycle - stall_last;
        if (stall_last < 0) stall_first = cycle;
        stall_episodes++;
      end
      stall_last = cycle;
    endfunction

    function automatic void apply_command(command_s c);
      insert_outcome_e outcome;
      case (c.kind)
        CMD_INSERT: outcome = model.insert(c.data, c.ftype, c.fidx, c.rec);
        CMD_KEY: model.key[c.index] = c.value;
        CMD_POLICY: model.policy[c.index] = c.value;
        CMD_FLOW: model.flow_clear(c.index);
        CMD_CLEAR: model.clear_tables();
        CMD_THRESHOLD: model.threshold = c.value[3:0];
        default: ;
      endcase
    endfunction

    function automatic void apply_all_pending();
      while (place_queue.size() > 0) apply_command(place_queue.pop_front());
      while (threshold_queue.size() > 0) apply_command(threshold_queue.pop_front());
    endfunction

    function automatic bit same_result(result_s e, bit [1:0] status, bit [19:0] rec, bit [2:0] fidx, bit match, bit [7:0] fmap);
      return e.status == status && e.rec == rec && e.fidx == fidx && e.match == match && e.fmap == fmap;
    endfunction

    // Compare one result with the model, finding the place of commands whose
    // place is not yet known from the result itself
    function automatic void deliver(int lane);
      candidate_s c;
      result_s first;
      result_s e;
      bit found;
      bit have_first;
      bit [3:0] limit;
      int taken;
      logic [1:0] status;
      logic [19:0] rec;
      logic [2:0] fidx;
      logic match;
      logic [7:0] fmap;
      int latency;

      status = pe_status[2*lane +: 2];
      rec = pe_rec[20*lane +: 20];
      fidx = pe_fidx[3*lane +: 3];
      match = pe_match[lane];
      fmap = pe_fmap[8*lane +: 8];

      if (accepted.size() == 0) begin
        fail($sformatf("result on lane %0d without an accepted candidate", lane));
        return;
      end
      c = accepted.pop_front();
      del_count++;

      if (pe_flow[9*lane +: 9] !== c.flow || pe_seq[16*lane +: 16] !== c.seq || pe_type[4*lane +: 4] !== c.ftype) begin
        fail($sformatf("lane %0d carries flow %h seq %h type %h, expected flow %h seq %h type %h (candidate %0d)",
                       lane, pe_flow[9*lane +: 9], pe_seq[16*lane +: 16], pe_type[4*lane +: 4], c.flow, c.seq, c.ftype, c.index));
      end
      if (flow_seq_known[c.flow] && pe_seq[16*lane +: 16] !== 16'(flow_seq_seen[c.flow] + 1)) begin
        fail($sformatf("flow %0d delivered seq %h after %h", c.flow, pe_seq[16*lane +: 16], flow_seq_seen[c.flow]));
      end
      flow_seq_known[c.flow] = 1'b1;
      flow_seq_seen[c.flow] = pe_seq[16*lane +: 16];

      latency = int'(cycle - 1 - c.accept_cycle);
      if (c.measure == MEASURE_VIRUS) virus_delay(c, status, rec, latency);
      if (c.measure > 0 && c.measure < 5) begin
        if (latency > latency_max[c.measure]) latency_max[c.measure] = latency;
        if (latency < latency_min[c.measure]) latency_min[c.measure] = latency;
      end

      while (place_queue.size() > 0 && place_queue[0].fence <= c.index) apply_command(place_queue.pop_front());
      while (threshold_queue.size() > 0 && threshold_queue[0].fence <= c.index) apply_command(threshold_queue.pop_front());

      found = 1'b0;
      have_first = 1'b0;
      taken = 0;
      first = '{default: '0};
      if (!$isunknown({status, rec, fidx, match, fmap})) begin
        forever begin
          limit = model.threshold;
          for (taken = 0; taken <= threshold_queue.size(); taken++) begin
            if (taken > 0) begin
              if (threshold_queue[taken-1].earliest > c.index) break;
              limit = threshold_queue[taken-1].value[3:0];
            end
            e = model.evaluate(c.data, c.ftype, int'(c.flow), limit, 1'b0);
            if (!have_first) begin
              first = e;
              have_first = 1'b1;
            end
            if (same_result(e, status, rec, fidx, match, fmap)) begin
              found = 1'b1;
              break;
            end
          end
          if (found) break;
          if (place_queue.size() == 0 || place_queue[0].earliest > c.index) break;
          apply_command(place_queue.pop_front());
        end
      end

      if (found) begin
        for (int k = 0; k < taken; k++) apply_command(threshold_queue.pop_front());
      end else begin
        if (!have_first) first = model.evaluate(c.data, c.ftype, int'(c.flow), model.threshold, 1'b0);
        if (debug) $display("DBG pending %0d earliest %0d fence %0d", place_queue.size(), place_queue.size() ? place_queue[0].earliest : -1, place_queue.size() ? place_queue[0].fence : -1);
        fail($sformatf("candidate %0d (type %0d flow %0d accepted at cycle %0d) on lane %0d: status %0d rec %h fidx %0d match %b fmap %h, expected status %0d rec %h fidx %0d match %b fmap %h",
                       c.index, c.ftype, c.flow, c.accept_cycle, lane, status, rec, fidx, match, fmap,
                       first.status, first.rec, first.fidx, first.match, first.fmap));
      end
      e = model.evaluate(c.data, c.ftype, int'(c.flow), model.threshold, 1'b1);

      model.count_lookups++;
      if (status == RESULT_HIT) model.count_hits++;
      if (status == RESULT_INVALID) model.count_invalid++;
      if (match === 1'b1) model.count_matches++;

      if (trace_on) trace.push_back('{tag: c.tag, status: status, rec: rec, fidx: fidx, match: match, fmap: fmap});
    endfunction

    function automatic void core_drive();
      if (!presenting) begin
        if (group_queue.size() > 0) begin
          if (!chance(gap_percent)) begin
            current = group_queue.pop_front();
            presenting = current.valid != 4'h0;
            for (int l = 0; l < 4; l++) if (current.valid[l]) stamp_lane(l);
          end
        end else if (traffic != TRAFFIC_QUEUE && !chance(gap_percent)) begin
          current = make_traffic_group();
          presenting = current.valid != 4'h0;
          for (int l = 0; l < 4; l++) if (current.valid[l]) stamp_lane(l);
        end
      end else if (add_lanes && !current.valid[3] && chance(25)) begin
        // Add a lane above the highest valid one, as an extractor may while it waits
        for (int l = 3; l >= 0; l--) begin
          if (current.valid[l]) begin
            current.valid[l+1] = 1'b1;
            current.lane[l+1] = random_candidate();
            stamp_lane(l + 1);
            break;
          end
        end
      end

      for (int l = 0; l < 4; l++) begin
        if (presenting && current.valid[l]) begin
          drive_ex_data[128*l +: 128] = current.lane[l].data;
          drive_ex_type[4*l +: 4] = current.lane[l].ftype;
          drive_ex_flow[9*l +: 9] = current.lane[l].flow;
          drive_ex_seq[16*l +: 16] = current.lane[l].seq;
        end else begin
          for (int word = 3; word >= 0; word--) drive_ex_data[128*l + 32*word +: 32] = random32();
          drive_ex_type[4*l +: 4] = 4'(below(16));
          drive_ex_flow[9*l +: 9] = 9'(below(512));
          drive_ex_seq[16*l +: 16] = 16'(below(65536));
        end
      end
      drive_ex_valid = presenting ? current.valid : 4'h0;
      drive_pe_ready = (pe_ready_percent >= 100) ? 1'b1 : chance(pe_ready_percent);
    endfunction

    // Register port edge: protocol and reset rules
    function automatic void port_sample();
      logic ack;
      logic [31:0] data;
      rp_cycle++;
      rp_edge_time = $realtime;
      ack = rp_ack;
      data = rp_rdata;
      if (rst_n === 1'b0) core_fall_rp_edges++;
      if (rst_rp_n === 1'b0) port_fall_rp_edges++;
      if (!judge) begin
        last_ack = 1'b0;
        return;
      end
      if (ack === 1'b1) begin
        if (last_ack) fail("rp_ack high for more than one clk_rp cycle");
        if (!rp_req) fail("rp_ack without a request");
        if (debug) $display("DBG rp_ack at %0.3f req %b we %b addr %h data %h", $realtime, rp_req, rp_we, rp_addr, data);
        if (rp_req && rp_we && data !== '0) fail($sformatf("rp_rdata %h on a write acknowledgement", data));
        if (rst_n === 1'b0 && core_fall_rp_edges > 4) fail("rp_ack while the core is in reset");
        if (rst_rp_n === 1'b0 && port_fall_rp_edges > 4) fail("rp_ack while the register port is in reset");
        if (core_reopen_wait && rst_n === 1'b1 && early_ack_time < 0.0) early_ack_time = $realtime;
      end else if (ack !== 1'b0) begin
        fail("rp_ack unknown");
      end
      if (ack !== 1'b1 && data !== '0) fail($sformatf("rp_rdata %h without an acknowledgement", data));
      last_ack = ack === 1'b1;
    endfunction

    // Register transfers
    task automatic rp_access(input bit we, input bit [11:0] addr, input bit [31:0] wdata,
                             output bit [31:0] rdata, output longint ack_acc, output longint ack_del,
                             output int latency);
      int waited;
      bit taken;
      longint edge_acc;
      longint edge_del;
      longint take_acc;
      longint take_del;
      realtime phase;
      take_acc = acc_count;
      take_del = del_count;

      // Keep request changes clear of the clk_rp edge, since a change at the
      // edge itself races with the port's own flops
      phase = $realtime - rp_edge_time;
      if (phase < rp_hold_ns) #(rp_hold_ns - phase);
      else if (phase > rp_period_ns - 0.3) #(rp_period_ns - phase + rp_hold_ns);
      if (rp_busy) fail("two register requests at once in the bench");
      rp_busy = 1'b1;
      if (debug) $display("DBG rp_req at %0.3f we %b addr %h", $realtime, we, addr);
      drive_rp_req = 1'b1;
      drive_rp_we = we;
      drive_rp_addr = addr;
      drive_rp_wdata = wdata;
      -> pins_changed;
      taken = 1'b0;
      waited = 0;
      latency = 0;
      forever begin
        // Count candidates up to the edge that takes the request, since a
        // write can take its place before it is acknowledged
        edge_acc = acc_count;
        edge_del = del_count;
        @(posedge clk_rp);
        if (rp_ack === 1'b1 && taken) break;
        if (rp_ack !== 1'b1 && !taken) begin
          taken = 1'b1;
          latency = 0;
          take_acc = edge_acc;
          take_del = edge_del;
          take_cycle = cycle;
        end
        latency++;
        waited++;
        if (waited > 4000) begin
          fail($sformatf("register %s of %h not acknowledged", we ? "write" : "read", addr));
          break;
        end
      end
      rdata = rp_rdata;
      ack_acc = take_acc;
      ack_del = take_del;
      if (!we && latency < read_latency_min) read_latency_min = latency;
      if (!we && latency > read_latency_max) read_latency_max = latency;
      if (we && write_timing_strict && latency != 1) begin
        fail($sformatf("write of %h acknowledged %0d cycles after it was taken", addr, latency));
      end
      #(rp_hold_ns);
      drive_rp_req = 1'b0;
      drive_rp_we = 1'b0;
      drive_rp_addr = '0;
      drive_rp_wdata = '0;
      -> pins_changed;
      rp_busy = 1'b0;
    endtask

    function automatic void push_place(int kind, int index, bit [31:0] value, longint earliest);
      command_s c;
      c = '{default: '0};
      c.kind = kind;
      c.index = index;
      c.value = value;
      c.earliest = earliest;
      c.fence = NEVER;
      if (kind == CMD_INSERT) begin
        c.data = {ins_data[3], ins_data[2], ins_data[1], ins_data[0]};
        c.ftype = value[3:0];
        c.fidx = value[6:4];
        c.rec = value[27:8];
      end
      if (kind == CMD_THRESHOLD) threshold_queue.push_back(c);
      else place_queue.push_back(c);
    endfunction

    function automatic void book_write(bit [11:0] addr, bit [31:0] data, longint ack_acc, longint ack_del);
      insert_outcome_e outcome;
      key_s k;
      if (addr >= ADDR_KEY0 && addr < ADDR_KEY0 + 4) begin
        plan.key[addr[1:0]] = data;
        push_place(CMD_KEY, int'(addr[1:0]), data, ack_acc);
      end else if (addr == ADDR_THRESHOLD) begin
        plan.threshold = data[3:0];
        push_place(CMD_THRESHOLD, 0, data, ack_del);
      end else if (addr >= ADDR_POLICY0 && addr < ADDR_POLICY0 + 16) begin
        plan.policy[addr[3:0]] = data;
        push_place(CMD_POLICY, int'(addr[3:0]), data, ack_acc);
      end else if (addr >= ADDR_INS_DATA0 && addr < ADDR_INS_DATA0 + 4) begin
        ins_data[addr[1:0]] = data;
      end else if (addr == ADDR_INS_GO) begin
        if (virus_watch) begin
          k = plan.key_of({ins_data[3], ins_data[2], ins_data[1], ins_data[0]}, data[3:0]);
          pass_fps.push_back(k.fp);
        end
        outcome = plan.insert({ins_data[3], ins_data[2], ins_data[1], ins_data[0]}, data[3:0], data[6:4], data[27:8]);
        push_place(CMD_INSERT, 0, data, ack_acc);
      end else if (addr == ADDR_FLOW_CLEAR) begin
        push_place(CMD_FLOW, int'(data[8:0]), data, ack_acc);
      end else if (addr == ADDR_CONTROL) begin
        if (data[0] || data[1]) begin
          plan.clear_tables();
          push_place(CMD_CLEAR, 0, data, ack_acc);
          status_low = data[0] ? (ram_fault ? 3 : 1) : 0;
          if (data[0]) bist_fail_expected = ram_fault ? 32'h0003_ffff : '0;
          status_low_known = data[0];
        end
        if (data[2]) begin
          plan.status_refused_full = 1'b0;
          plan.status_refused_invalid = 1'b0;
        end
      end
    endfunction

    function automatic void book_fence();
      foreach (place_queue[i]) if (place_queue[i].fence == NEVER) place_queue[i].fence = acc_count;
      foreach (threshold_queue[i]) if (threshold_queue[i].fence == NEVER) threshold_queue[i].fence = acc_count;
      while (pool_new.size() > 0) pool.push_back(pool_new.pop_front());
    endfunction

    task automatic reg_write(bit [11:0] addr, bit [31:0] data);
      bit [31:0] rdata;
      longint ack_acc;
      longint ack_del;
      int latency;
      rp_access(1'b1, addr, data, rdata, ack_acc, ack_del, latency);
      book_write(addr, data, ack_acc, ack_del);
    endtask

    task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
      longint ack_acc;
      longint ack_del;
      int latency;
      rp_access(1'b0, addr, '0, data, ack_acc, ack_del, latency);
      book_fence();
    endtask

    function automatic bit [31:0] expected_register(bit [11:0] addr);
      if (addr == ADDR_ID) return ID_VALUE;
      if (addr == ADDR_THRESHOLD) return {28'd0, plan.threshold};
      if (addr >= ADDR_POLICY0 && addr < ADDR_POLICY0 + 16) return plan.policy[addr[3:0]];
      if (addr >= ADDR_INS_DATA0 && addr < ADDR_INS_DATA0 + 4) return ins_data[addr[1:0]];
      if (addr == ADDR_BIST_FAIL) return bist_fail_expected;
      return '0;
    endfunction

    task automatic reg_check(bit [11:0] addr);
      bit [31:0] data;
      bit [31:0] expected;
      reg_read(addr, data);
      expected = expected_register(addr);
      if (data !== expected) fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
    endtask

    task automatic fence();
      reg_check(ADDR_ID);
    endtask

    // Counter of delivered results, sampled somewhere between request and acknowledgement
    function automatic bit [31:0] result_count(bit [11:0] addr);
      case (addr)
        ADDR_CNT_LOOKUPS: return model.count_lookups;
        ADDR_CNT_HITS: return model.count_hits;
        ADDR_CNT_MATCHES: return model.count_matches;
        default: return model.count_invalid;
      endcase
    endfunction

    task automatic counter_check(bit [11:0] addr);
      bit [31:0] low;
      bit [31:0] high;
      bit [31:0] data;
      low = result_count(addr);
      reg_read(addr, data);
      high = result_count(addr);
      if (data < low || data > high) fail($sformatf("counter %h reads %0d, expected %0d to %0d", addr, data, low, high));
    endtask

    task automatic status_check();
      bit [31:0] data;
      bit [31:0] expected;
      reg_read(ADDR_STATUS, data);
      expected = plan.status_word() | 32'(status_low);
      if (status_low_known ? data !== expected : data[31:2] !== expected[31:2]) begin
        fail($sformatf("STATUS reads %h, expected %h", data, expected));
      end
    endtask

    // Insert through INS_DATA and INS_GO, writing only words that change
    task automatic insert_data(bit [127:0] data, bit [3:0] ftype, bit [2:0] fidx, bit [19:0] rec);
      for (int i = 0; i < 4; i++) begin
        if (ins_data[i] != data[32*i +: 32]) reg_write(ADDR_INS_DATA0 + 12'(i), data[32*i +: 32]);
      end
      reg_write(ADDR_INS_GO, {4'd0, rec, 1'b0, fidx, ftype});
    endtask

    task automatic insert_ident(ident_s id, bit [2:0] fidx, bit [19:0] rec);
      insert_data(render(id, 0), id.ftype, fidx, rec);
      pool_new.push_back(id);
    endtask

    // Load records, reusing each text under every other type that takes it
    task automatic load_records(int inserts);
      ident_s id;
      ident_s other;
      key_s k;
      int done;
      int fidx;
      bit [3:0] types [7];
      types = '{TYPE_TEXT, TYPE_CARD, TYPE_CODE, TYPE_BOOK, TYPE_BANK, TYPE_NAME, TYPE_PIN};
      done = 0;
      while (done < inserts) begin
        id = make_ident(random_enabled_type());
        fidx = 0;
        insert_ident(id, 3'(fidx), 20'(next_rec));
        done++;
        for (int t = 0; t < 7 && done < inserts; t++) begin
          if (types[t] == id.ftype) continue;
          k = plan.key_of(render(id, 0), types[t]);
          if (!k.valid) continue;
          other = id;
          other.ftype = types[t];
          fidx++;
          insert_ident(other, 3'(fidx), 20'(next_rec));
          done++;
        end
        next_rec++;
      end
    endtask

    // Wait for the sample of the next clk edge. Verilator can wake a process
    // that starts to wait on core_sampled some time after the event was raised,
    // so a wake counts only once the sampler has taken a new cycle.
    task automatic next_sample();
      longint seen;
      seen = cycle;
      do @(core_sampled); while (cycle == seen);
    endtask

    task automatic core_cycles(int n);
      repeat (n) next_sample();
    endtask

    task automatic port_cycles(int n);
      repeat (n) @(posedge clk_rp);
    endtask

    // Stop traffic and wait until every accepted candidate is delivered
    task automatic drain();
      int waited;
      traffic = TRAFFIC_QUEUE;
      add_lanes = 1'b0;
      waited = 0;
      while (group_queue.size() > 0 || presenting || accepted.size() > 0) begin
        next_sample();
        if (waited == 2000) pe_ready_percent = 100;
        waited++;
        if (waited > 20000) begin
          fail($sformatf("%0d candidates never delivered", accepted.size()));
          accepted.delete();
          group_queue.delete();
          presenting = 1'b0;
          break;
        end
      end
      core_cycles(2);
    endtask

    task automatic wait_inserts();
      bit [31:0] done;
      bit [31:0] refused;
      for (int tries = 0; tries < 60; tries++) begin
        reg_read(ADDR_CNT_INS_DONE, done);
        reg_read(ADDR_CNT_INS_REFUSED, refused);
        if (done == plan.count_ins_done && refused == plan.count_ins_refused) return;
        core_cycles(40);
      end
      fail($sformatf("CNT_INS_DONE %0d and CNT_INS_REFUSED %0d, expected %0d and %0d",
                     done, refused, plan.count_ins_done, plan.count_ins_refused));
    endtask

    // Quiet point: no traffic, every command placed and every insert finished
    task automatic settle();
      drain();
      fence();
      drain();
      apply_all_pending();
      wait_inserts();
    endtask

    task automatic wait_open();
      int waited;
      waited = 0;
      while (sampled_ready !== 4'hf || core_reopen_wait) begin
        next_sample();
        waited++;
        if (waited > 8000) begin
          fail("ex_ready never rose");
          break;
        end
      end
    endtask

    // Resets
    task automatic core_rise_bookkeeping();
      accepted.delete();
      place_queue.delete();
      threshold_queue.delete();
      model.reset_all();
      plan.reset_all();
      for (int i = 0; i < 4; i++) ins_data[i] = '0;
      for (int f = 0; f < 512; f++) flow_seq_known[f] = 1'b0;
      status_low = 0;
      status_low_known = 1'b1;
      last_valid = '0;
      core_reopen_wait = 1'b1;
      core_rise_cycle = cycle;
      early_ack_time = -1.0;
    endtask

    task automatic reset_fall(bit core, bit port);
      if (core) begin
        drive_rst_n = 1'b0;
        -> pins_changed;
        macro_activity_pkg::watch_engine(1'b0);
        core_fall_time = $realtime;
        core_fall_edges = 0;
        core_fall_rp_edges = 0;
      end
      if (port) begin
        drive_rst_rp_n = 1'b0;
        -> pins_changed;
        port_fall_rp_edges = 0;
      end
    endtask

    task automatic reset_rise(bit core, bit port);
      if (core) begin
        drive_rst_n = 1'b1;
        -> pins_changed;
        core_rise_bookkeeping();
      end
      if (port) begin
        drive_rst_rp_n = 1'b1;
        -> pins_changed;
      end
    endtask

    // Pulse one or both resets for the given number of clk_rp cycles
    task automatic reset_pulse(bit core, bit port, int length);
      reset_fall(core, port);
      port_cycles(length);
      #(0.3 + 0.1 * below(30));
      reset_rise(core, port);
    endtask

    // Configuration
    function automatic bit [31:0] make_policy(bit enable, bit fold, bit [3:0] drops, bit [1:0] charset,
                                              int min_len, int max_len, bit [1:0] check);
      return {12'(below(4096)), check, 5'(max_len), 5'(min_len), charset, drops, fold, enable};
    endfunction

    task automatic choose_policies();
      base_policy[TYPE_TEXT] = make_policy(1, 0, 4'b0000, 2'd0, 1, 16, 2'd0);
      base_policy[TYPE_CARD] = make_policy(1, 0, 4'b0011, 2'd1, 12, 16, 2'd1);
      base_policy[TYPE_CODE] = make_policy(1, 1, 4'b0010, 2'd3, 1, 16, 2'd0);
      base_policy[TYPE_BOOK] = make_policy(1, 1, 4'b0011, 2'd3, 10, 10, 2'd2);
      base_policy[TYPE_BANK] = make_policy(1, 0, 4'b0001, 2'd1, 8, 16, 2'd3);
      base_policy[TYPE_NAME] = make_policy(1, 0, 4'b1100, 2'd2, 4, 12, 2'd0);
      base_policy[TYPE_OFF] = make_policy(0, 1, 4'b1111, 2'd0, 0, 16, 2'd0);
      base_policy[TYPE_PIN] = make_policy(1, 0, 4'b0001, 2'd1, 6, 9, 2'd0);
      for (int t = 8; t < 16; t++) base_policy[t] = {12'(below(4096)), 20'd0};
      for (int i = 0; i < 4; i++) base_key[i] = random32();
    endtask

    task automatic configure(bit [3:0] threshold);
      for (int i = 0; i < 4; i++) reg_write(ADDR_KEY0 + 12'(i), base_key[i]);
      for (int t = 0; t < 16; t++) reg_write(ADDR_POLICY0 + 12'(t), base_policy[t]);
      reg_write(ADDR_THRESHOLD, {28'd0, threshold});
      fence();
    endtask

    // Look up every identifier in the list on all four partitions
    task automatic lookup_all(ident_s list [$], string what);
      group_s g;
      note($sformatf("look up %0d %s identifiers on every partition", list.size(), what));
      foreach (list[i]) begin
        g.valid = 4'hf;
        for (int l = 0; l < 4; l++) begin
          g.lane[l] = make_candidate(render(list[i], 1), list[i].ftype, 9'd0);
          g.lane[l].flow = random_flow();
        end
        group_queue.push_back(g);
      end
      drain();
    endtask

    // The same at full rate: the four lanes of a group hit one record in one flow,
    // so they merge, and the groups take the two flow-table macros in turn
    task automatic lookup_all_merged(ident_s list [$], string what);
      group_s g;
      bit [8:0] flow;
      note($sformatf("look up %0d %s identifiers on every partition, one flow a group", list.size(), what));
      foreach (list[i]) begin
        g.valid = 4'hf;
        flow = random_flow();
        flow[0] = i[0];
        for (int l = 0; l < 4; l++) g.lane[l] = make_candidate(render(list[i], 1), list[i].ftype, flow);
        group_queue.push_back(g);
      end
      drain();
    endtask

    // Virus insert of at most VIRUS_KICKS_MAX kicks
    function automatic ident_s virus_insert(bit displace);
      ident_s id;
      ident_s kept;
      int kicks;
      bit have;
      have = 1'b0;
      for (int tries = 0; tries < 400; tries++) begin
        id = make_ident(random_enabled_type());
        kicks = plan.insert_kicks(render(id, 0), id.ftype);
        if (kicks < 0 || kicks > VIRUS_KICKS_MAX) continue;
        if (!displace || kicks > 0) return id;
        if (!have) kept = id;
        have = 1'b1;
      end
      if (!have) fail("no identifier for a virus insert");
      return kept;
    endfunction

    task automatic run_background(int traffic_shape, int cycles);
      traffic = traffic_shape;
      core_cycles(cycles);
    endtask

    // Figures and end of run
    task automatic finish_run();
      drain();
      for (int p = 0; p < 4; p++) begin
        note($sformatf("partition %0d: %0d displacing inserts, %0d cycles of an engine read without a lookup, %0d of them after %0d cycles of lookups", p,
                       macro_activity_pkg::displacing_total[p], macro_activity_pkg::holds_total[p],
                       macro_activity_pkg::starved_holds[p], macro_activity_pkg::STARVE_LIMIT));
        if (macro_activity_pkg::displacing_total[p] != macro_activity_pkg::displacing_total[0]) begin
          fail($sformatf("partition %0d saw %0d displacing inserts, partition 0 %0d", p,
                         macro_activity_pkg::displacing_total[p], macro_activity_pkg::displacing_total[0]));
        end
      end
      if (accepted.size() != 0) fail($sformatf("%0d results missing at the end", accepted.size()));
      note($sformatf("read latency %0d to %0d clk_rp cycles, longest ex_ready low %0d cycles",
                     read_latency_min, read_latency_max, ready_low_longest));
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", errors);
        $fatal(1, "bench failed with %0d errors", errors);
      end
      $finish;
    endtask

    function automatic real watchdog_ns(string name);
      case (name)
        "workload": return 90000.0;
        "table": return 60000.0;
        "resets": return 60000.0;
        "bist": return 60000.0;
        default: return 40000.0;
      endcase
    endfunction

    // Tests of a chained run
    function automatic void split_tests(string list, ref string names [$]);
      int start;
      names.delete();
      start = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == "+") begin
          if (i > start) names.push_back(list.substr(start, i - 1));
          start = i + 1;
        end
      end
    endfunction

    // Restart for the next chained test
    task automatic restart_block();
      drain();
      settle();
      note("reset both domains for the next test");
      reset_pulse(1'b1, 1'b1, 8);
      pool.delete();
      pool_new.delete();
      traffic = TRAFFIC_QUEUE;
      traffic_count = 0;
      gap_percent = 0;
      pe_ready_percent = 100;
      hit_percent = 50;
      invalid_percent = 10;
      random_lanes = 1'b0;
      add_lanes = 1'b0;
      flow_span = 512;
      measure_tag = 0;
      free_interval = 0;
      write_timing_strict = 1'b0;
      bist_fail_expected = '0;
    endtask

    task automatic run_test(string name);
      case (name)
        "workload": test_workload();
        "resets": test_resets();
        "bist": test_bist();
        "bist_fault": test_bist_fault();
        "handshake": test_handshake();
        "table": test_table();
        "config": test_config();
        "cooc": test_cooc();
        "refusal": test_refusal();
        "order": test_order();
        "fallback": test_fallback();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

    // Start of every run
    task automatic open_block(bit [3:0] threshold);
      wait_open();
      note("check the identity and the reset values of STATUS and BIST_FAIL");
      fence();
      status_check();
      reg_check(ADDR_BIST_FAIL);
      configure(threshold);
    endtask

    // Clear the table and time it from the later of the fall of ex_ready and the
    // last earlier result. The caller has let every insert finish.
    task automatic table_clear();
      longint start;
      longint length;
      ready_low_longest = 0;
      reg_write(ADDR_CONTROL, 32'd2);
      fence();
      wait_open();
      start = (last_delivery_cycle > ready_fall_cycle) ? last_delivery_cycle : ready_fall_cycle;
      length = ready_rise_cycle - start;
      note($sformatf("table clear: ex_ready low for %0d cycles, %0d after the last earlier result", ready_low_longest, length));
      if (ready_low_longest < 128) fail("ex_ready was not low for the length of a table clear");
      if (length > CLEAR_CYCLES) fail($sformatf("a table clear took %0d cycles, more than %0d", length, CLEAR_CYCLES));
    endtask

    // Fill the table with crowded identifiers until the first refusal
    task automatic fill_until_refused(int limit);
      ident_s id;
      bit [31:0] refused;
      refused = plan.count_ins_refused;
      for (int i = 0; i < limit && plan.count_ins_refused == refused; i++) begin
        id = make_crowded(i % 2 == 0 ? TYPE_TEXT : TYPE_PIN);
        insert_ident(id, 3'(i % 8), 20'(next_rec));
        next_rec++;
      end
      if (plan.count_ins_refused == refused) fail("the stash never filled");
    endtask

    task automatic check_counters();
      note("check the result counters against the delivered results");
      counter_check(ADDR_CNT_LOOKUPS);
      counter_check(ADDR_CNT_HITS);
      counter_check(ADDR_CNT_MATCHES);
      counter_check(ADDR_CNT_INVALID);
    endtask

    // Virus figures from the ports and the macros' pins
    function automatic void report_virus();
      longint cycles;
      longint accesses;

      if (macro_activity_pkg::macro_monitors != 18) begin
        fail($sformatf("%0d of 18 macros carry a monitor", macro_activity_pkg::macro_monitors));
      end
      foreach (macro_activity_pkg::unplaced[i]) fail($sformatf("monitor at %s names no macro", macro_activity_pkg::unplaced[i]));
      cycles = macro_activity_pkg::closed_cycles;
      $display("FIGURE virus_cycles %0d", cycles);
      if (cycles == 0) fail("the virus window counted no cycles");

      // Partition-cycles with fewer than two bank reads took neither a lookup nor a pass
      $display("FIGURE virus_lookups_per_cycle %0.3f", real'(window_accepted) / real'(4 * window_cycles));
      $display("FIGURE virus_probe_idle_cycles %0d", macro_activity_pkg::probe_idle);
      $display("FIGURE virus_engine_holds %0d", macro_activity_pkg::engine_holds);
      $display("FIGURE virus_pass_groups %0d", virus_pass_groups);
      $display("FIGURE virus_repeated_identifier_cycles %0d", virus_repeated_cycles);
      note($sformatf("%0d window cycles without a group, %0d free places without a waiting insert",
                     virus_empty_cycles, virus_passless_groups));

      $display("FIGURE virus_displacing_inserts %0d", macro_activity_pkg::displacing_inserts[0]);
      $display("FIGURE virus_kicks %0d", macro_activity_pkg::kicks[0]);
      if (macro_activity_pkg::displacing_inserts[0] == 0) fail("no insert displaced an entry during the virus");

      // The partitions' engines run apart, so an insert at an edge of the window
      // can count in one partition and not another
      for (int p = 1; p < 4; p++) begin
        note($sformatf("partition %0d: %0d kicks in %0d displacing inserts in the window", p,
                       macro_activity_pkg::kicks[p], macro_activity_pkg::displacing_inserts[p]));
      end

      for (int m = 0; m < 2; m++) begin
        accesses = macro_activity_pkg::macro_accesses[16 + m];
        $display("FIGURE virus_flow_ram%0d_accesses_per_cycle %0.3f", m, real'(accesses) / real'(cycles));
        $display("FIGURE virus_flow_ram%0d_idle_cycles %0d", m, macro_activity_pkg::flow_idle[m]);
      end
    endfunction

    // Delays of the window's results
    function automatic void report_delays();
      close_delay_group();
      $display("FIGURE virus_cooc_delays %0d", virus_cooc_delays);
      note($sformatf("%0d hits on a flow-table macro that took a hit in the group before, %0d other delays of the result stream",
                     virus_conflict_hits, virus_other_delays));
    endfunction

    function automatic void clear_virus_window();
      macro_activity_pkg::clear_window();
      window_cycles = 0;
      window_accepted = 0;
      virus_pass_groups = 0;
      virus_passless_groups = 0;
      virus_repeated_cycles = 0;
      virus_empty_cycles = 0;
      virus_conflict_hits = 0;
      virus_cooc_delays = 0;
      virus_other_delays = 0;
      hit_known = '{default: 1'b0};
      delay_group = -1;
      delay_latency = -1;
      delay_rise = 1'b0;
    endfunction

    task automatic test_workload();
      real rate;
      ident_s id;

      open_block(4'd3);
      note("load the table through the register port");
      load_records(LOAD_RECORDS);
      settle();
      status_check();
      note($sformatf("%0d entries stored, %0d in the stash, %0d refused",
                     plan.entries_used(), plan.stash_used(), plan.count_ins_refused));

      // Measure full rate with at most one hit every second cycle
      note("full-rate lookups on all lanes, one hit every second cycle");
      pe_ready_percent = 100;
      traffic_count = 0;
      traffic = TRAFFIC_SPARSE;
      core_cycles(100);
      measure_tag = 1;
      window_cycles = 0;
      window_accepted = 0;
      window_on = 1'b1;
      core_cycles(1500);
      window_on = 1'b0;
      measure_tag = 0;
      drain();
      rate = real'(window_accepted) / real'(window_cycles);
      $display("FIGURE lookups_per_cycle %0.3f", rate);
      $display("FIGURE latency_cycles %0d", latency_max[1]);
      note($sformatf("latency %0d to %0d cycles", latency_min[1], latency_max[1]));
      if (rate < 4.0) fail($sformatf("only %0.3f candidates accepted a cycle at full rate", rate));
      if (latency_max[1] > 26) fail($sformatf("latency %0d cycles without bank conflicts", latency_max[1]));

      // Both flow-table macros, assuming flow bit 0 or bit 8 selects the macro
      note("full-rate lookups with one hit a cycle on alternating flow classes");
      traffic_count = 0;
      traffic = TRAFFIC_PAIRED;
      measure_tag = 2;
      window_cycles = 0;
      window_accepted = 0;
      window_on = 1'b1;
      core_cycles(600);
      window_on = 1'b0;
      measure_tag = 0;
      drain();
      note($sformatf("alternating classes: %0.3f lookups a cycle, latency %0d to %0d cycles",
                     real'(window_accepted) / real'(window_cycles), latency_min[2], latency_max[2]));

      // Power virus. The writer keeps the next insert's commands queued, so that a
      // pass waits at every free place. The first insert goes in before the
      // traffic, and the first free place comes two intervals into it.
      note("power virus: distinct identifiers on every partition, displacing inserts and both flow-table macros busy");
      virus_watch = 1'b1;
      shared_running = 1'b1;
      shared_finished = 1'b0;
      shared_done = 1'b0;
      shared_count = 0;
      fork
        begin
          while (shared_running) begin
            id = virus_insert(shared_count % 2 == 0);
            insert_ident(id, 3'(below(8)), 20'(next_rec));
            next_rec++;
            shared_count++;
            if (shared_count == 1) begin
              fence();
              shared_done = 1'b1;
            end
          end
          shared_finished = 1'b1;
        end
      join_none
      while (!shared_done) core_cycles(1);
      pass_fps.delete();
      traffic_count = -VIRUS_PASS_INTERVAL;
      free_interval = VIRUS_PASS_INTERVAL;
      traffic = TRAFFIC_VIRUS;

      // Open the window once the first hits have reached the flow table
      core_cycles(VIRUS_LEAD_CYCLES);
      @(negedge clk);
      $display("FIGURE virus_start_ns %0.1f", $realtime);
      clear_virus_window();
      macro_activity_pkg::counting = 1'b1;
      window_on = 1'b1;
      measure_tag = MEASURE_VIRUS;
      core_cycles(VIRUS_CYCLES);
      @(negedge clk);
      macro_activity_pkg::counting = 1'b0;
      window_on = 1'b0;
      measure_tag = 0;
      $display("FIGURE virus_end_ns %0.1f", $realtime);
      report_virus();
      core_cycles(VIRUS_PASS_INTERVAL);
      report_delays();
      shared_running = 1'b0;
      while (!shared_finished) core_cycles(1);
      note($sformatf("%0d inserts during the virus", shared_count));
      free_interval = 0;
      virus_watch = 1'b0;
      settle();
      status_check();
      check_counters();

      // Every stored key on every partition
      lookup_all_merged(pool, "loaded");
      check_counters();
      drain();
      $display("FIGURE cycles %0d", cycle);
      if (cycle >= WORKLOAD_CYCLES) fail($sformatf("the workload ran %0d cycles, at least %0d", cycle, WORKLOAD_CYCLES));
    endtask

    // Register-port reset at a chosen point of one transfer
    task automatic port_reset_during(bit we, int phase, bit core);
      bit [31:0] value;
      bit [31:0] previous;
      bit [31:0] data;
      longint ack_acc;
      longint ack_del;
      int latency;
      realtime rise_time;

      previous = plan.policy[9];
      value = {random32()[31:1], 1'b0};
      shared_done = 1'b0;
      note($sformatf("%s falls in clk_rp cycle %0d of a register %s", core ? "rst_n" : "rst_rp_n", phase, we ? "write" : "read"));
      @(posedge clk_rp);
      fork
        begin
          rp_access(we, ADDR_POLICY0 + 12'd9, value, shared_rdata, ack_acc, ack_del, latency);
          shared_ack_time = $realtime - rp_hold_ns;
          shared_done = 1'b1;
        end
      join_none
      port_cycles(phase);
      #(0.2 + 0.1 * below(36));
      reset_pulse(core, !core, 8);
      rise_time = $realtime;

      // Present the next register access in the first cycle after the reset
      while (!shared_done) port_cycles(1);
      if (we) begin
        reg_read(ADDR_POLICY0 + 12'd9, data);
        if (shared_ack_time > rise_time) begin
          if (data !== value) fail($sformatf("write held across the reset reads back %h, expected %h", data, value));
        end else if (core) begin
          if (data !== 32'd0) fail($sformatf("write acknowledged before rst_n reads back %h after it", data));
        end else if (data !== value && data !== previous) begin
          fail($sformatf("POLICY9 reads %h, expected %h or %h", data, previous, value));
        end
        plan.policy[9] = data;
      end else begin
        data = (core && shared_ack_time > rise_time) ? 32'd0 : previous;
        if (shared_rdata !== data) fail($sformatf("read across the reset returns %h, expected %h", shared_rdata, data));
      end

      // Check that nothing stale is replayed
      value = {random32()[31:1], 1'b0};
      reg_write(ADDR_POLICY0 + 12'd9, value);
      reg_check(ADDR_POLICY0 + 12'd9);
    endtask

    // Reset while the command FIFO holds commands that a table clear keeps waiting
    task automatic reset_with_fifo(bit core, bit port, int waiting);
      bit [31:0] rdata;
      bit [31:0] old [16];
      bit [31:0] values [16];
      bit [31:0] late;
      bit [31:0] data;
      longint ack_acc;
      longint ack_del;
      int latency;
      bit [31:0] expected;

      note($sformatf("%s%s with %0d commands waiting in the command FIFO during a table clear",
                     core ? "rst_n" : "", port ? (core ? " and rst_rp_n" : "rst_rp_n") : "", waiting));
      for (int i = 0; i < 16; i++) old[i] = plan.policy[i];
      reg_write(ADDR_CONTROL, 32'd2);
      for (int i = 0; i < waiting && i < 8; i++) begin
        values[8+i] = {random32()[31:1], 1'b0};
        rp_access(1'b1, ADDR_POLICY0 + 12'(8 + i), values[8+i], rdata, ack_acc, ack_del, latency);
      end

      // A ninth write finds the FIFO full and is held across the reset
      shared_done = 1'b0;
      late = {random32()[31:1], 1'b0};
      if (waiting > 8) begin
        fork
          begin
            rp_access(1'b1, ADDR_POLICY0 + 12'd15, late, rdata, ack_acc, ack_del, latency);
            shared_done = 1'b1;
          end
        join_none
        port_cycles(4);
        if (shared_done) fail("a write was acknowledged with the command FIFO full");
      end
      #(0.1 * below(40));
      reset_pulse(core, port, 8);
      if (waiting > 8) begin
        while (!shared_done) port_cycles(1);
      end
      if (core) wait_open();
      for (int i = 8; i < 16; i++) begin
        if (waiting > 8 && i == 15) expected = late;
        else expected = core ? 32'd0 : old[i];
        reg_read(ADDR_POLICY0 + 12'(i), data);
        if (data !== expected) fail($sformatf("POLICY%0d reads %h after the reset, expected %h", i, data, expected));
        plan.policy[i] = data;
      end
    endtask

    task automatic core_reset_checks();
      note("check the reset values after rst_n and that the table is empty");
      status_check();
      reg_check(ADDR_THRESHOLD);
      for (int t = 0; t < 9; t++) reg_check(ADDR_POLICY0 + 12'(t));
      for (int i = 0; i < 4; i++) reg_check(ADDR_INS_DATA0 + 12'(i));
      wait_inserts();
      configure(4'd2);
      lookup_all(pool, "previously loaded");
      pool.delete();
    endtask

    task automatic test_resets();

      open_block(4'd2);
      load_records(48);
      settle();

      // Register-port reset alone, FIFO empty
      note("rst_rp_n alone with traffic running and the command FIFO empty");
      hit_percent = 60;
      traffic = TRAFFIC_RANDOM;
      core_cycles(40);
      check_counters();
      port_cycles(1);
      #(0.1 * below(40));
      reset_pulse(1'b0, 1'b1, 8);
      fence();
      note("check that core state survives rst_rp_n");
      check_counters();
      reg_check(ADDR_POLICY0 + 12'(TYPE_CARD));
      reg_check(ADDR_THRESHOLD);
      core_cycles(200);
      drain();
      lookup_all(pool, "loaded");

      // Register-port reset at each phase of a transfer
      traffic = TRAFFIC_RANDOM;
      for (int phase = 0; phase < 3; phase++) port_reset_during(1'b1, phase, 1'b0);
      for (int phase = 0; phase < 9; phase++) port_reset_during(1'b0, phase, 1'b0);
      reset_with_fifo(1'b0, 1'b1, 3);
      drain();
      settle();
      note("check that the table clear before rst_rp_n emptied the table");
      lookup_all(pool, "cleared");
      pool.delete();
      load_records(24);
      settle();

      // Core reset at each phase of a transfer, with traffic
      for (int phase = 0; phase < 12; phase++) begin
        traffic = TRAFFIC_RANDOM;
        core_cycles(20);
        port_reset_during(phase < 3, phase < 3 ? phase : phase - 3, 1'b1);
        core_reset_checks();
        load_records(12);
        settle();
      end

      // Core reset with the FIFO empty, part full and full
      traffic = TRAFFIC_RANDOM;
      core_cycles(20);
      note("rst_n alone with the command FIFO empty");
      reset_pulse(1'b1, 1'b0, 8);
      wait_open();
      core_reset_checks();
      load_records(12);
      settle();
      traffic = TRAFFIC_RANDOM;
      reset_with_fifo(1'b1, 1'b0, 3);
      core_reset_checks();
      traffic = TRAFFIC_RANDOM;
      reset_with_fifo(1'b1, 1'b0, 9);
      core_reset_checks();

      // Both resets together
      load_records(12);
      settle();
      traffic = TRAFFIC_RANDOM;
      core_cycles(30);
      note("rst_n and rst_rp_n together with a read pending");
      reset_with_fifo(1'b1, 1'b1, 0);
      core_reset_checks();
      traffic = TRAFFIC_RANDOM;
      reset_with_fifo(1'b1, 1'b1, 9);
      core_reset_checks();
      load_records(12);
      settle();
      lookup_all(pool, "reloaded");
      check_counters();

      traffic = TRAFFIC_RANDOM;
      reset_with_fifo(1'b0, 1'b1, 9);
      drain();
      settle();
    endtask

    // BIST against a stuck-at-one bit in every macro
    task automatic test_bist_fault();
      if (!ram_fault) fail("bist_fault runs only with the memory fault of +ram_fault");
      open_block(4'd2);
      note("run BIST with a stuck-at-one bit in word 0x5a of every macro");
      reg_write(ADDR_CONTROL, 32'd1);
      note("BIST_FAIL must name all 18 macros and STATUS must report the failure");
      reg_check(ADDR_BIST_FAIL);
      status_check();
    endtask

    task automatic test_bist();
      ident_s id;
      ident_s kept [$];

      open_block(4'd2);
      load_records(150);
      note("fill the stash with crowded identifiers until the first refusal");
      fill_until_refused(200);
      settle();
      status_check();
      lookup_all(pool, "loaded");

      note("start BIST with candidates in every stage and an insert running");
      pe_ready_percent = 100;
      hit_percent = 60;
      traffic = TRAFFIC_RANDOM;
      core_cycles(40);
      id = make_ident(TYPE_CARD);
      insert_ident(id, 3'd1, 20'(next_rec));
      next_rec++;
      reg_write(ADDR_CONTROL, 32'd1);
      ready_low_longest = 0;
      note("a write during BIST is acknowledged and a read waits for the end");
      reg_write(ADDR_POLICY0 + 12'd9, 32'h1234_5670);
      reg_check(ADDR_POLICY0 + 12'd9);
      note($sformatf("ex_ready was low for %0d cycles", ready_low_longest));
      if (ready_low_longest < 1500) fail("ex_ready was not low for the length of a BIST");
      core_cycles(100);
      drain();
      status_check();
      reg_check(ADDR_BIST_FAIL);
      check_counters();

      note("check that BIST emptied the table");
      lookup_all(pool, "pre-BIST");
      pool.delete();
      note("check that the stash is usable after BIST");
      load_records(40);
      fill_until_refused(200);
      settle();
      status_check();
      lookup_all(pool, "reloaded");

      note("table clear with traffic running");
      traffic = TRAFFIC_RANDOM;
      core_cycles(30);
      table_clear();
      core_cycles(50);
      drain();
      lookup_all(pool, "cleared");
      pool.delete();
      status_check();

      note("CONTROL bits 0 and 1 together run BIST");
      ready_low_longest = 0;
      reg_write(ADDR_CONTROL, 32'd3);
      fence();
      if (ready_low_longest < 1500) fail("CONTROL 3 did not run BIST");
      status_check();
      reg_check(ADDR_BIST_FAIL);

      note("CONTROL bit 2 clears the sticky refusal bits");
      reg_write(ADDR_CONTROL, 32'd4);
      status_check();
      load_records(30);
      settle();
      lookup_all(pool, "reloaded");
      status_check();
    endtask

    task automatic test_handshake();
      ident_s id;

      open_block(4'd3);
      load_records(120);
      settle();

      note("random lane patterns, gaps, lanes added while waiting, random pe_ready and inserts");
      flow_span = 16;
      hit_percent = 50;
      random_lanes = 1'b1;
      add_lanes = 1'b1;
      gap_percent = 30;
      pe_ready_percent = 60;
      traffic = TRAFFIC_RANDOM;
      shared_running = 1'b1;
      shared_finished = 1'b0;
      fork
        begin
          for (int i = 0; shared_running; i++) begin
            id = make_ident(random_enabled_type());
            insert_ident(id, 3'(below(8)), 20'(next_rec));
            next_rec++;
            if (i % 8 == 7) fence();
          end
          shared_finished = 1'b1;
        end
      join_none
      core_cycles(2500);

      note("stop pe_ready until the input buffers are full");
      add_lanes = 1'b0;
      gap_percent = 0;
      random_lanes = 1'b0;
      pe_ready_percent = 0;
      core_cycles(120);
      if (ex_ready !== 4'h0) fail("ex_ready still high after 120 cycles without pe_ready");
      pe_ready_percent = 100;
      core_cycles(100);

      note("pe_ready low for one cycle in two, full lanes");
      pe_ready_percent = 50;
      core_cycles(600);
      shared_running = 1'b0;
      while (!shared_finished) core_cycles(1);
      settle();
      check_counters();
      status_check();
      commands_on_full_queues();
      check_counters();
      status_check();
    endtask

    // Register commands while pe_ready is low and the partition queues are full
    task automatic commands_on_full_queues();
      group_s g;
      ident_s id;
      ident_s added [$];
      longint start;
      int taken;
      int count;
      int pad;

      note("count single candidates taken with pe_ready low");
      flow_span = 512;
      pe_ready_percent = 0;
      start = acc_count;
      g.valid = 4'h1;
      for (int i = 0; i < 400; i++) begin
        g.lane[0] = hit_candidate(random_flow());
        group_queue.push_back(g);
      end
      core_cycles(400);
      taken = int'(acc_count - start);
      group_queue.delete();
      pe_ready_percent = 100;
      drain();
      note($sformatf("%0d single candidates taken before ex_ready stayed low", taken));

      // Stop a few candidates short of full so that only some partitions run
      // out of command credit. The flow clear and the padding lookups move the
      // lane rotation on by exactly one partition each round.
      for (int round = 0; round < 16; round++) begin
        count = taken - 6 - round / 4;
        note($sformatf("insert, key, policy and flow-clear writes behind %0d candidates with pe_ready low", count));
        pe_ready_percent = 0;
        for (int i = 0; i < count; i++) begin
          g.lane[0] = hit_candidate(random_flow());
          group_queue.push_back(g);
        end
        core_cycles(count + 40);
        id = make_ident(random_enabled_type());
        insert_ident(id, 3'(below(8)), 20'(next_rec));
        added.push_back(id);
        next_rec++;
        reg_write(ADDR_KEY0 + 12'(round % 4), base_key[round % 4]);
        reg_write(ADDR_POLICY0 + 12'(TYPE_PIN), base_policy[TYPE_PIN]);
        reg_write(ADDR_FLOW_CLEAR, 32'(below(512)));
        core_cycles(60);
        pe_ready_percent = 100;
        drain();
        pad = 5 - (count + 1) % 4;
        for (int i = 0; i < pad; i++) begin
          g.lane[0] = miss_candidate(random_flow());
          group_queue.push_back(g);
        end
        drain();
      end
      settle();
      lookup_all(added, "inserted behind full queues");
    endtask

    // An invalid insert right behind a displacing insert is refused at once, so
    // light traffic behind both keeps the normal latency. The traffic carries no
    // hits, which keeps flow-table bank conflicts out of the figure.
    task automatic refused_behind_displacement(int rounds);
      ident_s id;
      key_s k;
      int started;

      note("lookups behind an invalid insert that follows a displacing insert keep a latency of at most 26 cycles");
      pe_ready_percent = 100;
      hit_percent = 0;
      gap_percent = 70;
      random_lanes = 1'b1;
      latency_max[4] = 0;
      latency_min[4] = 1 << 30;
      started = 0;
      for (int i = 0; i < 600 && started < rounds && plan.stash_used() < STASH_ENTRIES; i++) begin
        id = make_crowded(TYPE_PIN);
        k = plan.key_of(render(id, 0), id.ftype);
        if (plan.free_slot(k.b1) >= 0 || plan.free_slot(k.b2) >= 0) begin
          insert_ident(id, 3'(i % 8), 20'(next_rec));
          next_rec++;
          continue;
        end
        settle();
        started++;
        traffic = TRAFFIC_RANDOM;
        core_cycles(30);
        measure_tag = 4;
        insert_ident(id, 3'(i % 8), 20'(next_rec));
        next_rec++;
        reg_write(ADDR_INS_GO, {4'd0, 20'(next_rec), 1'b0, 3'd0, TYPE_OFF});
        core_cycles(150);
        measure_tag = 0;
        drain();
        settle();
      end
      gap_percent = 0;
      hit_percent = 50;
      random_lanes = 1'b0;
      note($sformatf("%0d displacing inserts, latency %0d to %0d cycles", started, latency_min[4], latency_max[4]));
      if (started == 0) fail("no insert had to displace an entry");
      if (latency_max[4] > 26) fail($sformatf("latency %0d cycles behind a refused insert", latency_max[4]));
    endtask

    task automatic test_table();
      longint chains;
      ident_s id;
      ident_s moved [$];
      ident_s replaced [$];
      key_s k;
      int where;
      int stash_count;
      int second_count;
      int first_count;

      open_block(4'd2);
      refused_behind_displacement(24);
      table_clear();
      pool.delete();

      note("look up a victim on every lane in every cycle while other inserts displace it");
      id = make_crowded(TYPE_TEXT);
      insert_ident(id, 3'd0, 20'(next_rec));
      next_rec++;
      settle();
      victim = id;
      free_interval = 16;
      traffic = TRAFFIC_VICTIM;
      shared_running = 1'b1;
      shared_finished = 1'b0;
      fork
        begin
          for (int i = 0; i < 70 && shared_running; i++) begin
            insert_ident(make_crowded(TYPE_PIN), 3'(i % 8), 20'(next_rec));
            next_rec++;
          end
          shared_finished = 1'b1;
        end
      join_none
      while (!shared_finished) core_cycles(10);
      core_cycles(300);
      free_interval = 0;
      drain();
      settle();
      note($sformatf("victim at %0d, %0d entries in the stash", plan.find(plan.key_of(render(victim, 0), victim.ftype)), plan.stash_used()));

      note("load random records until the first refusal");
      load_records(300);
      fill_until_refused(300);
      settle();
      status_check();
      lookup_all(pool, "acknowledged");

      note("inserts on a full stash are refused and lose nothing");
      for (int i = 0; i < 4; i++) begin
        insert_ident(make_crowded(TYPE_CODE), 3'd2, 20'(next_rec));
        next_rec++;
      end
      settle();
      status_check();

      note("load identifiers a second time for other records, from both buckets and the stash");
      stash_count = 0;
      second_count = 0;
      first_count = 0;
      foreach (pool[i]) begin
        k = plan.key_of(render(pool[i], 0), pool[i].ftype);
        where = plan.find(k);
        if (where < 0) continue;
        if (where >= 4096 && stash_count < 6) begin
          stash_count++;
          moved.push_back(pool[i]);
        end else if (where < 4096 && where / 2 == int'(k.b2) && second_count < 6) begin
          second_count++;
          moved.push_back(pool[i]);
        end else if (where < 4096 && where / 2 == int'(k.b1) && first_count < 6) begin
          first_count++;
          moved.push_back(pool[i]);
        end
      end
      note($sformatf("%0d from the stash, %0d from b2, %0d from b1", stash_count, second_count, first_count));
      if (stash_count == 0) fail("no stash entry to replace");
      foreach (moved[i]) begin
        bit [127:0] data;
        data = render(moved[i], 1);
        insert_data(data, moved[i].ftype, 3'(below(8)), 20'(next_rec));
        next_rec++;
      end
      settle();
      status_check();
      lookup_all(moved, "replaced");

      note("look up every stored entry once more after the replacements");
      lookup_all(pool, "stored");

      // Kept last, so that the stimulus of the steps above does not move
      table_clear();
      pool.delete();
      note("displacing inserts with lookups on every lane in every cycle");
      chains = macro_activity_pkg::displacing_total[0];
      invalid_percent = 0;
      free_interval = 16;
      traffic = TRAFFIC_RANDOM;
      shared_running = 1'b1;
      shared_finished = 1'b0;
      fork
        begin
          for (int i = 0; i < 72; i++) begin
            insert_ident(make_crowded(TYPE_NAME), 3'(i % 8), 20'(next_rec));
            next_rec++;
          end
          shared_finished = 1'b1;
        end
      join_none
      while (!shared_finished) core_cycles(10);
      core_cycles(300);
      free_interval = 0;
      drain();
      invalid_percent = 10;
      settle();
      chains = macro_activity_pkg::displacing_total[0] - chains;
      note($sformatf("%0d displacing inserts under full lookup traffic", chains));
      if (chains == 0) fail("no insert displaced an entry under lookup traffic");

      table_clear();
      pool.delete();
      starve_engine(40);
    endtask

    // Displacing inserts confined to banks 0 and 3, under full-rate lookups that
    // each read both banks. Every engine access then needs a bank that a lookup
    // reads, so only the starvation rule lets it through. The groups are full, so
    // every pass takes a dispatch cycle of its own.
    task automatic starve_engine(int inserts);
      ident_s id;
      longint chains;
      longint starved;

      note("displacing inserts on banks 0 and 3 under full-rate lookups of both banks");
      aimed.delete();
      for (int i = 0; i < 48; i++) aimed.push_back(make_aimed(TYPE_TEXT));
      chains = macro_activity_pkg::displacing_total[0];
      starved = 0;
      for (int p = 0; p < 4; p++) starved -= macro_activity_pkg::starved_holds[p];

      // Let each insert take its place before the next
      traffic = TRAFFIC_AIMED;
      for (int i = 0; i < inserts; i++) begin
        id = make_crowded(TYPE_TEXT, 1'b1);
        insert_ident(id, 3'(i % 8), 20'(next_rec));
        next_rec++;
        fence();
        core_cycles(20);
      end
      settle();

      chains = macro_activity_pkg::displacing_total[0] - chains;
      for (int p = 0; p < 4; p++) starved += macro_activity_pkg::starved_holds[p];
      note($sformatf("%0d displacing inserts with every lookup on their banks, %0d engine reads that held the lookups after %0d cycles of them",
                     chains, starved, macro_activity_pkg::STARVE_LIMIT));
      if (chains == 0) fail("no insert displaced an entry on banks 0 and 3");
      if (starved == 0) fail("no engine read won its bank by the starvation rule, so the lookups missed the engine's banks");
      lookup_all(pool, "stored on banks 0 and 3");
    endtask

    // An insert refused on a full stash is never seen, by lookups on every lane
    // in every cycle from before its INS_GO until after the refusal
    task automatic test_refusal();
      ident_s id;
      key_s k;
      bit [31:0] earlier;
      bit [31:0] data;
      bit found;
      int waited;

      open_block(4'd2);
      load_records(40);
      note("fill the stash with crowded identifiers until the first refusal");
      fill_until_refused(300);
      settle();
      status_check();
      reg_write(ADDR_CONTROL, 32'd4);
      status_check();

      // New entry with both buckets full
      found = 1'b0;
      for (int tries = 0; tries < 400 && !found; tries++) begin
        id = make_crowded(TYPE_TEXT);
        k = plan.key_of(render(id, 0), id.ftype);
        found = plan.free_slot(k.b1) < 0 && plan.free_slot(k.b2) < 0;
      end
      if (!found) fail("no new entry with both buckets full");
      note($sformatf("look up an entry of buckets %h and %h on every lane while its insert is refused on a full stash", k.b1, k.b2));

      victim = id;
      free_interval = 8;
      traffic_count = 0;
      traffic = TRAFFIC_VICTIM;
      core_cycles(40);
      earlier = plan.count_ins_refused;
      insert_ident(id, 3'd3, 20'(next_rec));
      next_rec++;
      if (plan.count_ins_refused != earlier + 1) fail("the model did not refuse the insert");

      // Look it up until the refusal counts
      waited = 0;
      do begin
        reg_read(ADDR_CNT_INS_REFUSED, data);
        waited++;
      end while (data != earlier + 1 && waited < 40);
      if (data != earlier + 1) fail($sformatf("CNT_INS_REFUSED reads %0d, expected %0d", data, earlier + 1));
      core_cycles(60);
      free_interval = 0;
      drain();
      settle();
      note("STATUS bit 2 and CNT_INS_REFUSED count the refusal");
      status_check();
      lookup_all(pool, "stored");
    endtask

    // Insert a field and follow its INS_GO at once with a policy write that
    // disables off_type, a clear of the watched flow or a key write. Lane 0 looks
    // the field up in every group and lane 1 a stored field of the same record,
    // both in the watched flow, while lanes 2 and 3 carry random candidates.
    task automatic insert_then_write(string what, bit [3:0] ftype, bit [3:0] off_type, int kind);
      ident_s field;
      ident_s partner;
      bit [19:0] rec;

      note($sformatf("insert followed at once by %s, under full traffic", what));
      rec = 20'(next_rec);
      next_rec++;
      watched.delete();
      for (int i = 0; i < 2; i++) begin
        partner = make_ident(kind == CMD_POLICY ? off_type : ftype);
        insert_ident(partner, 3'(2 * i), rec);
        watched.push_back(partner);
      end
      field = make_ident(ftype);
      victim = field;
      watch_flow = random_flow();
      reg_write(ADDR_FLOW_CLEAR, {23'd0, watch_flow});
      settle();

      traffic_count = 0;
      free_interval = 16;
      traffic = TRAFFIC_WATCH;
      core_cycles(40);
      insert_ident(field, 3'd1, rec);
      case (kind)
        CMD_FLOW: reg_write(ADDR_FLOW_CLEAR, {23'd0, watch_flow});
        CMD_KEY: reg_write(ADDR_KEY0, ~base_key[0]);
        default: reg_write(ADDR_POLICY0 + 12'(off_type), base_policy[off_type] & ~32'd1);
      endcase
      core_cycles(150);
      fence();
      core_cycles(40);
      if (kind != CMD_FLOW) begin
        if (kind == CMD_KEY) reg_write(ADDR_KEY0, base_key[0]);
        else reg_write(ADDR_POLICY0 + 12'(off_type), base_policy[off_type]);
        fence();
        core_cycles(40);
      end
      free_interval = 0;
      drain();
      settle();
      status_check();
      watched.push_back(field);
      lookup_all(watched, "watched");
    endtask

    task automatic test_order();
      open_block(4'd2);
      load_records(60);
      settle();
      pe_ready_percent = 100;
      hit_percent = 30;
      insert_then_write("a policy write that disables its type", TYPE_NAME, TYPE_NAME, CMD_POLICY);
      insert_then_write("a policy write that disables the watched field's type", TYPE_PIN, TYPE_CODE, CMD_POLICY);
      insert_then_write("a clear of its flow", TYPE_PIN, TYPE_PIN, CMD_FLOW);
      insert_then_write("a key write", TYPE_CODE, TYPE_CODE, CMD_KEY);
      hit_percent = 50;
      check_counters();
    endtask

    // Inserts against a stream of full groups. Each pass finds no free place, so
    // it must take a dispatch cycle of its own once it has waited PASS_WAIT cycles,
    // which stalls the extractor.
    task automatic test_fallback();
      ident_s id;
      ident_s added [$];
      longint go_cycle;
      longint answered;
      bit [31:0] data;

      open_block(4'd2);
      load_records(40);
      settle();
      note($sformatf("only full groups, one hit every second cycle, while %0d inserts wait for a place", FALLBACK_INSERTS));
      pe_ready_percent = 100;
      traffic_count = 0;
      traffic = TRAFFIC_SPARSE;
      core_cycles(60);
      stall_cycles = 0;
      stall_episodes = 0;
      stall_last = -1;
      stall_first = -1;
      stall_gap_min = NEVER;
      stall_watch = 1'b1;
      go_cycle = -1;
      for (int i = 0; i < FALLBACK_INSERTS; i++) begin
        id = make_ident(random_enabled_type());
        insert_ident(id, 3'(i), 20'(next_rec));
        next_rec++;
        added.push_back(id);
        if (i > 0) continue;

        // A read right behind the first INS_GO is answered after the insert's place
        go_cycle = take_cycle;
        reg_read(ADDR_CNT_INS_DONE, data);
        answered = cycle - go_cycle;
        note($sformatf("a read behind the first INS_GO answered %0d cycles after the INS_GO was taken", answered));
        if (answered < PASS_WAIT || answered > PLACE_CYCLES + PASS_SYNC_CYCLES + READ_RETURN_CYCLES) begin
          fail($sformatf("a read behind an INS_GO was answered %0d cycles after it", answered));
        end
      end
      fence();
      core_cycles(40);
      stall_watch = 1'b0;
      wait_inserts();

      $display("FIGURE fallback_cycles %0d", stall_cycles);
      note($sformatf("%0d stalls of the extractor for %0d inserts, the first %0d cycles after the first INS_GO was taken, at least %0d cycles apart",
                     stall_episodes, FALLBACK_INSERTS, stall_first - go_cycle, stall_gap_min));
      if (stall_episodes == 0) fail("no pass took a dispatch cycle of its own");
      if (stall_episodes > FALLBACK_INSERTS) fail("more stalls of the extractor than inserts");
      if (stall_cycles > stall_episodes) fail("ex_ready fell for more than one cycle to make room for a pass");
      if (stall_first - go_cycle < PASS_WAIT || stall_first - go_cycle > PASS_WAIT + PASS_SYNC_CYCLES) begin
        fail($sformatf("a pass took a cycle of its own %0d cycles after its INS_GO was taken", stall_first - go_cycle));
      end
      if (stall_episodes > 1 && stall_gap_min < PASS_WAIT) fail($sformatf("two passes took cycles of their own %0d cycles apart", stall_gap_min));
      drain();
      settle();
      status_check();
      lookup_all(added, "inserted against full groups");
      check_counters();
    endtask

    // Directed fields for the normalization and check rules
    task automatic push_field(bit [127:0] data, bit [3:0] ftype);
      group_s g;
      g.valid = 4'h1;
      g.lane[0] = make_candidate(data, ftype, random_flow());
      group_queue.push_back(g);
    endtask

    function automatic bit [127:0] text_of(string s);
      bit [127:0] data;
      data = '0;
      for (int j = 0; j < s.len() && j < 16; j++) data[8*j +: 8] = s[j];
      return data;
    endfunction

    task automatic push_text(string s, bit [3:0] ftype);
      push_field(text_of(s), ftype);
    endtask

    // Undo the eight hash rounds
    function automatic void unhash(inout bit [31:0] v [4]);
      for (int r = 0; r < 8; r++) begin
        v[2] = {v[2][15:0], v[2][31:16]};
        v[1] = v[1] ^ v[2];
        v[1] = {v[1][12:0], v[1][31:13]};
        v[2] = v[2] - v[1];
        v[3] = v[3] ^ v[0];
        v[3] = {v[3][6:0], v[3][31:7]};
        v[0] = v[0] - v[3];
        v[3] = v[3] ^ v[2];
        v[3] = {v[3][7:0], v[3][31:8]};
        v[2] = v[2] - v[3];
        v[0] = {v[0][15:0], v[0][31:16]};
        v[1] = v[1] ^ v[0];
        v[1] = {v[1][4:0], v[1][31:5]};
        v[0] = v[0] - v[1];
      end
    endfunction

    // Find a key and two 16-byte text fields whose fingerprints differ only in
    // bit b and whose first buckets are equal. The search runs the rounds
    // backwards from two end states that give that difference, until the two
    // start states differ only where two printable bytes can. Each trial is
    // drawn from b and the trial number alone, so the hint (the trial to
    // start from) only saves run time. Returns the number of trials taken.
    function automatic int split_fields(int b, int unsigned hint, output bit [31:0] key [4],
                                        output bit [127:0] first, output bit [127:0] second);
      bit [63:0] state;
      bit [31:0] ends [4];
      bit [31:0] delta [4];
      bit [31:0] start_a [4];
      bit [31:0] start_b [4];
      bit [127:0] diff;
      bit [7:0] d;
      bit [7:0] c;
      int trials;

      for (trials = 0; trials < (1 << 24); trials++) begin

        // Draw two end states
        state = {32'(b + 1), hint + 32'(trials)} ^ 64'h9e37_79b9_7f4a_7c15;
        for (int i = 0; i < 6; i++) begin
          state ^= state << 13;
          state ^= state >> 7;
          state ^= state << 17;
          if (i < 4) ends[i] = state[63:32];
          else delta[i-4] = state[63:32];
        end
        // Copy the words one at a time. Verilator 5.046 assigns a pattern that
        // reads its own target in place, and read delta[1] after overwriting it.
        delta[3] = delta[1];
        delta[2] = delta[1];
        delta[1] = delta[0];
        if (b < 32) delta[1][b] ^= 1'b1;
        else delta[3][b-32] ^= 1'b1;

        // Run both back to the start
        start_a = ends;
        for (int i = 0; i < 4; i++) start_b[i] = ends[i] ^ delta[i];
        unhash(start_a);
        unhash(start_b);
        diff = {start_b[3] ^ start_a[3], start_b[2] ^ start_a[2], start_b[1] ^ start_a[1], start_b[0] ^ start_a[0]};
        if ((diff & {16{8'h80}}) == '0) break;
      end
      if ((diff & {16{8'h80}}) != '0) fail($sformatf("no split pair for fingerprint bit %0d", b));

      // Pick printable bytes on both sides of the difference
      for (int j = 0; j < 16; j++) begin
        d = diff[8*j +: 8] & 8'h7f;
        c = 8'h20 + 8'((j * 23 + b) % 95);
        while (c == 8'h7f || (c ^ d) < 8'h20 || (c ^ d) > 8'h7e) c = (c == 8'h7e) ? 8'h20 : c + 8'd1;
        first[8*j +: 8] = c;
      end
      second = first ^ diff;
      for (int i = 0; i < 4; i++) key[i] = start_a[i] ^ first[32*i +: 32];
      key[3] ^= {TYPE_TEXT, 7'd0, 5'd16, 16'd0};
      return trials + 1;
    endfunction

    // Two fields on one bucket that differ in a single fingerprint bit must
    // stay apart in every partition
    task automatic split_fingerprints();
      bit [31:0] key [4];
      bit [127:0] first;
      bit [127:0] second;
      key_s k1;
      key_s k2;
      group_s g;
      int where;

      for (int b = 0; b < 40; b++) begin
        void'(split_fields(b, SPLIT_HINT[b], key, first, second));
        k1 = classify(first, TYPE_TEXT, base_policy[TYPE_TEXT], key);
        k2 = classify(second, TYPE_TEXT, base_policy[TYPE_TEXT], key);
        if (!k1.valid || !k2.valid || (k1.fp ^ k2.fp) != 40'd1 << b || k1.b1 != k2.b1) begin
          fail($sformatf("fields for fingerprint bit %0d give fp %h and %h", b, k1.fp, k2.fp));
          continue;
        end

        // Store the first field under its key
        for (int i = 0; i < 4; i++) reg_write(ADDR_KEY0 + 12'(i), key[i]);
        insert_data(first, TYPE_TEXT, 3'(b % 8), 20'(next_rec));
        next_rec++;
        fence();
        where = plan.find(k1);
        if (where < 0 || where >= 4096 || where / 2 != int'(k1.b1)) fail($sformatf("field for fingerprint bit %0d not stored in its first bucket", b));

        // Look up both on every lane
        g.valid = 4'hf;
        for (int l = 0; l < 4; l++) g.lane[l] = make_candidate(second, TYPE_TEXT, random_flow());
        group_queue.push_back(g);
        for (int l = 0; l < 4; l++) g.lane[l] = make_candidate(first, TYPE_TEXT, random_flow());
        group_queue.push_back(g);
        drain();
      end
      note("40 fingerprint bits split, each pair kept apart");
      for (int i = 0; i < 4; i++) reg_write(ADDR_KEY0 + 12'(i), base_key[i]);
      fence();
    endtask

    task automatic test_config();
      bit [11:0] unlisted [10];
      key_s k;
      bit [31:0] saved_key [4];
      ident_s flow_fields [4];
      group_s g;
      bit [8:0] flow;

      wait_open();
      note("check the register map and reset values");
      write_timing_strict = 1'b1;
      reg_check(ADDR_ID);
      status_check();
      reg_check(ADDR_BIST_FAIL);
      reg_check(ADDR_THRESHOLD);
      for (int t = 0; t < 16; t++) reg_check(ADDR_POLICY0 + 12'(t));
      for (int i = 0; i < 4; i++) reg_check(ADDR_INS_DATA0 + 12'(i));
      for (int a = 0; a < 6; a++) reg_check(ADDR_CNT_LOOKUPS + 12'(a));

      note("write-only and unlisted addresses read as zero");
      unlisted = '{12'h009, 12'h00f, 12'h026, 12'h02f, 12'h036, 12'h040, 12'h0ff, 12'h100, 12'h800, 12'hfff};
      foreach (unlisted[i]) begin
        reg_write(unlisted[i], random32());
        reg_check(unlisted[i]);
      end
      for (int i = 0; i < 4; i++) begin
        reg_write(ADDR_KEY0 + 12'(i), random32());
        reg_check(ADDR_KEY0 + 12'(i));
      end
      reg_check(ADDR_CONTROL);
      reg_check(ADDR_INS_GO);
      reg_write(ADDR_FLOW_CLEAR, 32'd5);
      reg_check(ADDR_FLOW_CLEAR);

      note("read back every policy word, the threshold and the insert data");
      for (int t = 0; t < 16; t++) reg_write(ADDR_POLICY0 + 12'(t), random32());
      for (int t = 0; t < 16; t++) reg_check(ADDR_POLICY0 + 12'(t));
      for (int v = 0; v < 16; v += 5) begin
        reg_write(ADDR_THRESHOLD, 32'(v));
        reg_check(ADDR_THRESHOLD);
      end
      for (int i = 0; i < 4; i++) begin
        reg_write(ADDR_INS_DATA0 + 12'(i), random32());
        reg_check(ADDR_INS_DATA0 + 12'(i));
      end
      write_timing_strict = 1'b0;

      note("print the model's hash for the reference vectors");
      saved_key = '{32'h0302_0100, 32'h0706_0504, 32'h0b0a_0908, 32'h0f0e_0d0c};
      k = classify(text_of("4539148803436467"), 4'd1, 32'h0002_0000 | (32'd16 << 13) | (32'd12 << 8) | (32'd1 << 6) | 32'd1 | (32'd1 << 18), saved_key);
      note($sformatf("type 1 4539148803436467: valid %0d fp %h b1 %h b2 %h", k.valid, k.fp, k.b1, k.b2));
      k = classify(text_of("ab-cd"), 4'd2, (32'd16 << 13) | (32'd1 << 8) | (32'd3 << 6) | 32'h0b, saved_key);
      note($sformatf("type 2 ab-cd: valid %0d fp %h b1 %h b2 %h", k.valid, k.fp, k.b1, k.b2));
      k = classify('0, 4'd0, (32'd16 << 13) | 32'd1, saved_key);
      note($sformatf("type 0 zero bytes: valid %0d fp %h b1 %h b2 %h", k.valid, k.fp, k.b1, k.b2));

      configure(4'd2);

      note("extra policies for the edge rules: empty field, mod 97 and mod 11 on printable bytes, min above max");
      reg_write(ADDR_POLICY0 + 12'd8, (32'd16 << 13) | 32'd1);
      reg_write(ADDR_POLICY0 + 12'd9, (32'd3 << 18) | (32'd16 << 13) | (32'd2 << 8) | 32'h05);
      reg_write(ADDR_POLICY0 + 12'd10, (32'd2 << 18) | (32'd16 << 13) | (32'd1 << 8) | 32'h3f);
      reg_write(ADDR_POLICY0 + 12'd11, (32'd4 << 13) | (32'd8 << 8) | 32'h01);
      reg_write(ADDR_POLICY0 + 12'd12, (32'd1 << 18) | (32'd16 << 13) | (32'd1 << 8) | (32'd2 << 6) | 32'h3f);
      fence();

      note("load valid fields of every type and check");
      for (int t = 0; t < 8; t++) begin
        if (4'(t) != TYPE_OFF) insert_ident(make_ident(4'(t)), 3'(t), 20'(next_rec));
      end
      insert_data(text_of("0-306-40615-2"), TYPE_BOOK, 3'd3, 20'(next_rec));
      insert_data(text_of("080442957X"), TYPE_BOOK, 3'd4, 20'(next_rec));
      insert_data('0, 4'd8, 3'd5, 20'(next_rec));
      insert_data(text_of("GB82WEST1234"), 4'd10, 3'd6, 20'(next_rec));
      next_rec++;
      settle();

      note("fields valid and invalid by padding, separators, case, charset, length and check digit");
      push_text("4539 1488 0343 6467", TYPE_CARD);
      push_text("4539-1488-0343-6468", TYPE_CARD);
      push_text("4539148803436476", TYPE_CARD);
      push_text("45391488034A6467", TYPE_CARD);
      push_text("79927398713", TYPE_CARD);
      push_text("4539.1488.0343.64", TYPE_CARD);
      push_text("0-306-40615-2", TYPE_BOOK);
      push_text("0 306 40615 2", TYPE_BOOK);
      push_text("0-306-40615-3", TYPE_BOOK);
      push_text("080442957x", TYPE_BOOK);
      push_text("08044295X7", TYPE_BOOK);
      push_text("030640615", TYPE_BOOK);
      push_text("03064061522", TYPE_BOOK);
      push_text("3214282912345698", TYPE_BANK);
      push_text("1234 5678 9012 3", TYPE_BANK);
      push_text("97", TYPE_BANK);
      push_text("1000000000000001", TYPE_BANK);
      push_text("98", TYPE_BANK);
      push_text("00000098", TYPE_BANK);
      push_text("abC-12z", TYPE_CODE);
      push_text("ABC.12", TYPE_CODE);
      push_text("AB_C", TYPE_CODE);
      push_text("ab.cd/ef", TYPE_NAME);
      push_text("ab-cd", TYPE_NAME);
      push_text("abc", TYPE_NAME);
      push_text("abcdefghijklm", TYPE_NAME);
      push_text("A.B.C.D", TYPE_NAME);
      push_text("12345", TYPE_PIN);
      push_text("123456", TYPE_PIN);
      push_text("1234567890", TYPE_PIN);
      push_text("12 34 56 78 9", TYPE_PIN);
      push_text("12345a", TYPE_PIN);
      push_text("hello", TYPE_OFF);
      push_text("hello world", TYPE_TEXT);
      push_field('0, TYPE_TEXT);
      push_field(128'h7f, TYPE_TEXT);
      push_field(128'h80_41, TYPE_TEXT);
      push_field(128'h41_00_00_42_00, TYPE_TEXT);
      push_field('0, 4'd8);
      push_field(128'h00_00_00_00, 4'd8);
      push_text("GB82WEST1234", 4'd10);
      push_text("X", 4'd10);
      push_text("X1", 4'd10);
      push_text("12345678", 4'd11);
      push_text("1234", 4'd11);
      push_text("Ab-X5/..", 4'd12);
      push_text("Ab5", 4'd12);
      for (int t = 0; t < 16; t++) begin
        push_text("0123456789", 4'(t));
        push_text("abc", 4'(t));
      end
      for (int i = 0; i < 400; i++) begin
        ident_s id;
        bit [127:0] data;
        id = make_ident(random_enabled_type());
        data = render(id, 1);
        push_field(data, 4'(below(16)));
        data = random_bytes();
        push_field(data, 4'(below(16)));
      end
      drain();

      note("mod 97 on printable bytes counts letters as invalid");
      push_text("1234567A", 4'd9);
      push_text("0000000001", 4'd9);
      push_text("1", 4'd9);
      drain();

      note("invalid inserts are refused and set STATUS bit 3");
      insert_data(text_of("4539148803436468"), TYPE_CARD, 3'd1, 20'(next_rec));
      insert_data(text_of("x"), TYPE_OFF, 3'd1, 20'(next_rec));
      insert_data(text_of("12"), TYPE_PIN, 3'd1, 20'(next_rec));
      insert_data(text_of("abc"), 4'd13, 3'd1, 20'(next_rec));
      settle();
      status_check();
      note("CONTROL bit 2 clears STATUS bits 3 and 2");
      reg_write(ADDR_CONTROL, 32'd4);
      status_check();

      // Key and policy changes against traffic
      load_records(80);
      settle();
      note("key change with candidates in flight");
      hit_percent = 70;
      traffic = TRAFFIC_RANDOM;
      core_cycles(60);
      for (int i = 0; i < 4; i++) reg_write(ADDR_KEY0 + 12'(i), random32());
      fence();
      core_cycles(60);
      note("key restored with candidates in flight");
      for (int i = 0; i < 4; i++) reg_write(ADDR_KEY0 + 12'(i), base_key[i]);
      fence();
      core_cycles(80);
      note("policy changes with candidates in flight");
      reg_write(ADDR_POLICY0 + 12'(TYPE_CARD), base_policy[TYPE_CARD] & ~32'd1);
      reg_write(ADDR_POLICY0 + 12'(TYPE_NAME), base_policy[TYPE_NAME] | (32'd3 << 6));
      fence();
      core_cycles(60);
      reg_write(ADDR_POLICY0 + 12'(TYPE_CARD), base_policy[TYPE_CARD]);
      reg_write(ADDR_POLICY0 + 12'(TYPE_NAME), base_policy[TYPE_NAME]);
      fence();
      core_cycles(60);

      note("threshold changes with hits in flight");
      flow_span = 4;
      hit_percent = 90;
      for (int v = 0; v < 6; v++) begin
        reg_write(ADDR_THRESHOLD, 32'(below(5)));
        core_cycles(20 + below(40));
      end
      fence();
      core_cycles(40);
      drain();
      flow_span = 512;

      note("flow clear against hits of that flow in flight");
      for (int f = 0; f < 4; f++) begin
        flow_fields[f] = make_ident(TYPE_PIN);
        insert_ident(flow_fields[f], 3'(f), 20'(next_rec));
      end
      next_rec++;
      settle();
      for (int round = 0; round < 4; round++) begin
        flow = 9'(below(512));
        g.valid = 4'hf;
        for (int l = 0; l < 4; l++) g.lane[l] = make_candidate(render(flow_fields[l], 1), TYPE_PIN, flow);
        group_queue.push_back(g);
        drain();
        for (int i = 0; i < 60; i++) begin
          g.valid = 4'(1 + below(15));
          for (int l = 0; l < 4; l++) g.lane[l] = make_candidate(render(flow_fields[below(4)], 1), TYPE_PIN, flow);
          group_queue.push_back(g);
        end
        core_cycles(10 + below(20));
        reg_write(ADDR_FLOW_CLEAR, {23'd0, flow});
        fence();
        drain();
      end
      check_counters();

      note("fields whose fingerprints differ in one bit, on an empty table");
      table_clear();
      pool.delete();
      split_fingerprints();
      check_counters();
    endtask

    task automatic test_cooc();
      ident_s fields [6][8];
      group_s g;
      candidate_s stream [$];
      record_s first_pass [$];
      bit [19:0] recs [6];
      bit [8:0] flows [6];
      int count;
      int pick;

      open_block(4'd3);
      note("load six records of eight fields");
      for (int r = 0; r < 6; r++) begin
        recs[r] = 20'(next_rec);
        for (int f = 0; f < 8; f++) begin
          fields[r][f] = make_ident(f % 2 == 0 ? TYPE_PIN : TYPE_CODE);
          insert_ident(fields[r][f], 3'(f), recs[r]);
        end
        next_rec++;
      end
      settle();
      pe_ready_percent = 100;

      note("four hits of one flow and one record in one cycle");
      measure_tag = 3;
      for (int round = 0; round < 4; round++) begin
        g.valid = 4'hf;
        for (int l = 0; l < 4; l++) g.lane[l] = make_candidate(render(fields[round][(round + l) % 8], 1), fields[round][(round + l) % 8].ftype, 9'd17);
        group_queue.push_back(g);
        drain();
      end
      measure_tag = 0;
      note("four hits of one flow and one record in consecutive cycles, fields repeated");
      for (int round = 0; round < 6; round++) begin
        g.valid = 4'hf;
        for (int l = 0; l < 4; l++) g.lane[l] = make_candidate(render(fields[4][(round + l / 2) % 8], 1), fields[4][(round + l / 2) % 8].ftype, 9'd33);
        group_queue.push_back(g);
      end
      drain();
      note($sformatf("merged hits: latency %0d to %0d cycles", latency_min[3], latency_max[3]));
      if (latency_max[3] > 26) fail($sformatf("latency %0d cycles for merged hits of one flow and record", latency_max[3]));

      note("two hits of one flow for other records in one group");
      for (int round = 0; round < 8; round++) begin
        g.valid = 4'hf;
        g.lane[0] = make_candidate(render(fields[1][round], 1), fields[1][round].ftype, 9'd40);
        g.lane[1] = make_candidate(render(fields[2][round], 1), fields[2][round].ftype, 9'd40);
        g.lane[2] = make_candidate(render(fields[1][(round + 3) % 8], 1), fields[1][(round + 3) % 8].ftype, 9'd40);
        g.lane[3] = make_candidate(render(make_ident(TYPE_CARD), 1), TYPE_CARD, 9'd40);
        group_queue.push_back(g);
      end
      drain();

      note("hits on one flow-table macro in consecutive cycles");
      for (int round = 0; round < 16; round++) begin
        g.valid = 4'(1 << (round % 4));
        for (int l = 0; l < 4; l++) g.lane[l] = make_candidate(render(fields[round % 6][round % 8], 1), fields[round % 6][round % 8].ftype, 9'd64);
        group_queue.push_back(g);
      end
      for (int round = 0; round < 16; round++) begin
        g.valid = 4'hf;
        for (int l = 0; l < 4; l++) g.lane[l] = make_candidate(render(fields[(round + l) % 6][l], 1), fields[(round + l) % 6][l].ftype, 9'(2 * (round % 2)));
        group_queue.push_back(g);
      end
      drain();

      note("row replacement by age in a flow with more records than slots");
      for (int round = 0; round < 40; round++) begin
        pick = round < 20 ? 0 : 1 + round % 5;
        g.valid = 4'h1;
        g.lane[0] = make_candidate(render(fields[pick][round % 8], 1), fields[pick][round % 8].ftype, 9'd99);
        group_queue.push_back(g);
      end
      drain();

      // Leave some records idle for a while so that ages reach 15
      note("merged hits of one record in one group, then replacement by age");
      for (int f = 0; f < 2; f++) reg_write(ADDR_FLOW_CLEAR, 32'(140 + f));
      fence();
      for (int round = 0; round < 240; round++) begin
        int merged;
        int other;
        int field;
        bit [8:0] row_flow;
        row_flow = 9'(140 + round % 2);
        pick = (round % 48 < 30) ? below(3) : below(6);
        other = below(6);
        merged = 2 + below(3);
        g.valid = 4'hf;
        for (int l = 0; l < 4; l++) begin
          field = below(8);
          if (l < merged) begin
            g.lane[l] = make_candidate(render(fields[pick][field], 1), fields[pick][field].ftype, row_flow);
          end else if (chance(50)) begin
            g.lane[l] = make_candidate(render(fields[other][field], 1), fields[other][field].ftype, row_flow);
          end else begin
            g.lane[l] = miss_candidate(row_flow);
          end
        end
        group_queue.push_back(g);
      end
      drain();

      note("threshold zero disables matching and threshold 9 never matches");
      reg_write(ADDR_THRESHOLD, 32'd0);
      fence();
      for (int f = 0; f < 8; f++) push_field(render(fields[5][f], 1), fields[5][f].ftype);
      drain();
      reg_write(ADDR_THRESHOLD, 32'd9);
      fence();
      g.valid = 4'hf;
      for (int round = 0; round < 2; round++) begin
        for (int l = 0; l < 4; l++) g.lane[l] = make_candidate(render(fields[5][4 * round + l], 1), fields[5][4 * round + l].ftype, 9'd120);
        group_queue.push_back(g);
      end
      drain();
      reg_write(ADDR_THRESHOLD, 32'd3);
      fence();

      // One hit stream, two timings
      note("the same hit stream with full-rate timing and with gaps and stalls");
      for (int f = 0; f < 6; f++) flows[f] = 9'(200 + 37 * f);
      for (int f = 0; f < 6; f++) reg_write(ADDR_FLOW_CLEAR, {23'd0, flows[f]});
      fence();
      for (int i = 0; i < 600; i++) begin
        ident_s id;
        candidate_s c;
        int row;
        if (i % 7 == 3) begin
          id = make_ident(TYPE_PIN);
        end else begin
          row = below(6);
          id = fields[row][below(8)];
        end
        c = make_candidate(render(id, 1), id.ftype, 9'd0);
        c.flow = flows[below(6)];
        stream.push_back(c);
        stream[i].tag = i;
      end
      trace.delete();
      trace_on = 1'b1;
      for (int i = 0; i < 600; i += 4) begin
        g.valid = 4'hf;
        for (int l = 0; l < 4; l++) g.lane[l] = stream[i + l];
        group_queue.push_back(g);
      end
      drain();
      first_pass = trace;
      trace.delete();
      for (int f = 0; f < 6; f++) reg_write(ADDR_FLOW_CLEAR, {23'd0, flows[f]});
      fence();
      gap_percent = 40;
      pe_ready_percent = 45;
      count = 0;
      while (count < 600) begin
        int lanes;
        lanes = 1 + below(4);
        g.valid = 4'h0;
        for (int l = 0; l < 4 && count < 600; l++) begin
          if (l < lanes) begin
            g.valid[l] = 1'b1;
            g.lane[l] = stream[count];
            count++;
          end
        end
        group_queue.push_back(g);
      end
      drain();
      trace_on = 1'b0;
      gap_percent = 0;
      pe_ready_percent = 100;
      if (trace.size() != first_pass.size()) begin
        fail($sformatf("second pass gave %0d results, first %0d", trace.size(), first_pass.size()));
      end else begin
        foreach (trace[i]) begin
          if (trace[i] != first_pass[i]) fail($sformatf("result %0d differs between the two timings", i));
        end
      end
      check_counters();
    endtask
  endclass

  bench_steps steps;
  string test_names [$];
  real watchdog;

  // Clocks, watchdog and run selection
  initial begin
    steps = new();
    model = new();
    plan = new();
    for (int i = 0; i < 5; i++) begin
      latency_max[i] = 0;
      latency_min[i] = 1 << 30;
    end
    for (int i = 0; i < 4; i++) begin
      ins_data[i] = '0;
      base_key[i] = '0;
    end
    for (int f = 0; f < 512; f++) begin
      flow_seq_next[f] = '0;
      flow_seq_seen[f] = '0;
      flow_seq_known[f] = 1'b0;
    end
    for (int t = 0; t < 16; t++) base_policy[t] = '0;
    current = '{default: '0};
    victim = '{default: '0};

    void'($value$plusargs("test=%s", test_name));
    steps.split_tests(test_name, test_names);
    watchdog = 0.0;
    foreach (test_names[i]) watchdog += steps.watchdog_ns(test_names[i]);
    ram_fault = $test$plusargs("ram_fault");
    debug = $test$plusargs("debug");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state = rng_state ^ {32'(seed), 32'(seed) * 32'h9e37_79b9};
    for (int i = 0; i < 8; i++) void'(steps.random32());
    clk_hold_ns = 0.2 * period_ns;
    steps.note($sformatf("seed %0d, clk period %0.4f ns", seed, period_ns));

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(1.0 + 0.001 * steps.below(1000));
        forever begin
          clk_rp = ~clk_rp;
          #(rp_period_ns / 2.0);
        end
      end
      forever begin
        @(posedge clk);
        steps.core_sample();
        -> core_sampled;
        #(clk_hold_ns);
        steps.core_drive();
        ex_valid = drive_ex_valid;
        ex_data = drive_ex_data;
        ex_type = drive_ex_type;
        ex_flow = drive_ex_flow;
        ex_seq = drive_ex_seq;
        pe_ready = drive_pe_ready;
      end
      forever begin
        @(posedge clk_rp);
        steps.port_sample();
      end

      // Close each cycle's bank counts
      forever begin
        @(negedge clk);
        macro_activity_pkg::close_cycle();
      end
      forever begin
        @(pins_changed);
        rp_req = drive_rp_req;
        rp_we = drive_rp_we;
        rp_addr = drive_rp_addr;
        rp_wdata = drive_rp_wdata;
        rst_n = drive_rst_n;
        rst_rp_n = drive_rst_rp_n;
      end
      begin
        #(watchdog);
        $display("BENCH FAIL: watchdog expired in %s", test_name);
        $fatal(1, "watchdog expired");
      end
    join_none

    // Hold both resets from the start, then open the block
    steps.port_cycles(10);
    #(rp_hold_ns);
    steps.reset_rise(1'b1, 1'b1);
    judge = 1'b1;
    steps.choose_policies();

    foreach (test_names[i]) begin
      if (i > 0) steps.restart_block();
      test_name = test_names[i];
      steps.run_test(test_name);
    end
    steps.finish_run();
  end

endmodule
