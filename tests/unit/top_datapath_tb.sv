// Top datapath testbench with modelled partitions

module top_datapath_tb;
  import apus_pkg::*;
  import top_flow_model::*;

  localparam int PHASES = 7;
  localparam int GROUPS_PER_PHASE = 1500;
  localparam int PARTITION_CYCLES = 16;
  localparam int LATENCY = 22;

  typedef struct {
    logic [2:0]           kind;
    logic [127:0]         data;
    logic [TYPE_BITS-1:0] ftype;
    logic [FLOW_BITS-1:0] flow;
    logic [SEQ_BITS-1:0]  seq;
  } slot_s;

  typedef struct {
    slot_s command;
    int    ready;
  } work_s;

  logic                            clk;
  logic                            rst_n;
  logic                            open;
  logic [3:0]                      ex_valid;
  logic [3:0]                      ex_ready;
  logic [511:0]                    ex_data;
  logic [15:0]                     ex_type;
  logic [35:0]                     ex_flow;
  logic [63:0]                     ex_seq;
  logic                            group_valid;
  logic [3:0]                      group_lanes;
  logic [511:0]                    group_data;
  logic [15:0]                     group_type;
  logic [35:0]                     group_flow;
  logic [63:0]                     group_seq;
  logic                            group_take;
  logic                            cmd_valid;
  logic [2:0]                      cmd_kind;
  logic [FLOW_BITS-1:0]            cmd_flow;
  logic                            cmd_take;
  logic                            pass_valid;
  logic [127:0]                    pass_data;
  logic [TYPE_BITS-1:0]            pass_type;
  logic                            pass_take;
  logic                            ins_full;
  logic [FP_BITS-1:0]              ins_fp;
  logic [BUCKET_BITS-1:0]          ins_b1;
  logic [REC_BITS-1:0]             ins_rec;
  logic [FIDX_BITS-1:0]            ins_fidx;
  logic                            ins_take;
  logic                            pass_refused;
  logic [PARTS-1:0]                dn_valid;
  logic [PARTS-1:0]                dn_mark;
  logic [PARTS-1:0][2:0]           dn_kind;
  logic [PARTS-1:0][127:0]         dn_data;
  logic [PARTS-1:0][TYPE_BITS-1:0] dn_type;
  logic [PARTS-1:0][FLOW_BITS-1:0] dn_flow;
  logic [PARTS-1:0][SEQ_BITS-1:0]  dn_seq;
  logic                              ins_sent;
  logic [PARTS-1:0]                  dn_ins_valid;
  logic [PARTS-1:0][FP_BITS-1:0]     dn_ins_fp;
  logic [PARTS-1:0][BUCKET_BITS-1:0] dn_ins_b1;
  logic [PARTS-1:0][REC_BITS-1:0]    dn_ins_rec;
  logic [PARTS-1:0][FIDX_BITS-1:0]   dn_ins_fidx;
  logic [PARTS-1:0]                up_cmd_credit;
  logic [PARTS-1:0]                up_ins_done;
  logic [PARTS-1:0]                up_ins_refused;
  logic [PARTS-1:0]                up_valid;
  logic [PARTS-1:0]                up_pass;
  logic [PARTS-1:0]                up_flow_clear;
  logic [PARTS-1:0][1:0]           up_status;
  logic [PARTS-1:0][REC_BITS-1:0]  up_rec;
  logic [PARTS-1:0][FIDX_BITS-1:0] up_fidx;
  logic [PARTS-1:0][FLOW_BITS-1:0] up_flow;
  logic [PARTS-1:0][SEQ_BITS-1:0]  up_seq;
  logic [PARTS-1:0][TYPE_BITS-1:0] up_type;
  logic [PARTS-1:0]                dn_res_credit;
  logic [LANES-1:0]                head_valid;
  result_t [LANES-1:0]             head;
  logic [2:0]                      take;
  logic                            out_space;
  logic [LANES-1:0]                retire_valid;
  logic [LANES-1:0][62:0]          retire_lane;
  logic [1:0][127:0]               flow_rdata;
  logic [3:0]                      pe_valid;
  logic                            pe_ready;
  logic [35:0]                     pe_flow;
  logic [63:0]                     pe_seq;
  logic [15:0]                     pe_type;
  logic [7:0]                      pe_status;
  logic [79:0]                     pe_rec;
  logic [11:0]                     pe_fidx;
  logic [3:0]                      pe_match;
  logic [31:0]                     pe_fmap;
  logic [2:0]                      count_results;
  logic [2:0]                      count_hits;
  logic [2:0]                      count_matches;
  logic [2:0]                      count_invalid;
  logic [5:0]                      idle;

  result_t   outcome [int];
  int        accepted_at [int];
  bit [62:0] expected [$];
  work_s     queue [PARTS][$];
  work_s     pipe [PARTS][$];
  int        credits [PARTS];
  int        returned [PARTS];
  int        counted_back [PARTS];
  int        cycle;
  int        errors;
  int        next_seq;
  int        delivered;
  int        commands;
  int        latency_min;
  int        latency_max;
  int        flow_pool [4];

  // Insert flow
  bit        inserts_on;
  int        insert_percent;
  bit        insert_open;
  bit        pass_taken;
  bit        cmd_taken;
  int        pass_raised;
  int        outcome_due [PARTS];
  int        outcomes_pending;
  int        last_outcome;
  int        passes;
  int        passes_alone;
  int        phase_alone;
  int        pass_refusals;
  int        broadcasts;
  int        marker_slots;
  int        wait_min;
  int        place_max;
  int        place_slack;
  int        outcome_min;
  int        outcome_max;
  bit        judge_place;
  int        wait_max;

  ex_ingress u_ingress (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .open        (open),
    .ex_valid    (ex_valid),
    .ex_ready    (ex_ready),
    .ex_data     (ex_data),
    .ex_type     (ex_type),
    .ex_flow     (ex_flow),
    .ex_seq      (ex_seq),
    .group_valid (group_valid),
    .group_lanes (group_lanes),
    .group_data  (group_data),
    .group_type  (group_type),
    .group_flow  (group_flow),
    .group_seq   (group_seq),
    .group_take  (group_take),
    .idle        (idle[0])
  );

  dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .group_valid    (group_valid),
    .group_lanes    (group_lanes),
    .group_data     (group_data),
    .group_type     (group_type),
    .group_flow     (group_flow),
    .group_seq      (group_seq),
    .group_take     (group_take),
    .cmd_valid      (cmd_valid),
    .cmd_kind       (cmd_kind),
    .cmd_data       (128'h5a),
    .cmd_type       (4'd3),
    .cmd_flow       (cmd_flow),
    .cmd_take       (cmd_take),
    .pass_valid     (pass_valid),
    .pass_data      (pass_data),
    .pass_type      (pass_type),
    .pass_take      (pass_take),
    .ins_full       (ins_full),
    .ins_fp         (ins_fp),
    .ins_b1         (ins_b1),
    .ins_rec        (ins_rec),
    .ins_fidx       (ins_fidx),
    .ins_take       (ins_take),
    .dn_valid       (dn_valid),
    .dn_mark        (dn_mark),
    .dn_kind        (dn_kind),
    .dn_data        (dn_data),
    .dn_type        (dn_type),
    .dn_flow        (dn_flow),
    .dn_seq         (dn_seq),
    .ins_sent       (ins_sent),
    .dn_ins_valid   (dn_ins_valid),
    .dn_ins_fp      (dn_ins_fp),
    .dn_ins_b1      (dn_ins_b1),
    .dn_ins_rec     (dn_ins_rec),
    .dn_ins_fidx    (dn_ins_fidx),
    .up_cmd_credit  (up_cmd_credit),
    .up_ins_done    (up_ins_done),
    .up_ins_refused (up_ins_refused),
    .idle           (idle[1])
  );

  reorder u_reorder (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .up_valid      (up_valid),
    .up_pass       (up_pass),
    .up_flow_clear (up_flow_clear),
    .up_status     (up_status),
    .up_rec        (up_rec),
    .up_fidx       (up_fidx),
    .up_flow       (up_flow),
    .up_seq        (up_seq),
    .up_type       (up_type),
    .dn_res_credit (dn_res_credit),
    .head_valid    (head_valid),
    .head          (head),
    .take          (take),
    .ins_full      (ins_full),
    .ins_fp        (ins_fp),
    .ins_b1        (ins_b1),
    .pass_refused  (pass_refused),
    .ins_take      (ins_take),
    .idle          (idle[2])
  );

  cooc u_cooc (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .threshold   (4'd2),
    .head_valid  (head_valid),
    .head        (head),
    .take        (take),
    .out_space   (out_space),
    .out_valid   (retire_valid),
    .out_lane    (retire_lane),
    .test_select (!rst_n),
    .test_ce     (!rst_n),
    .test_we     (!rst_n),
    .test_addr   (8'(cycle)),
    .test_wdata  (128'd0),
    .flow_rdata  (flow_rdata),
    .idle        (idle[3])
  );

  pe_egress u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_valid      (retire_valid),
    .in_lane       (retire_lane),
    .in_space      (out_space),
    .pe_valid      (pe_valid),
    .pe_ready      (pe_ready),
    .pe_flow       (pe_flow),
    .pe_seq        (pe_seq),
    .pe_type       (pe_type),
    .pe_status     (pe_status),
    .pe_rec        (pe_rec),
    .pe_fidx       (pe_fidx),
    .pe_match      (pe_match),
    .pe_fmap       (pe_fmap),
    .count_results (count_results),
    .count_hits    (count_hits),
    .count_matches (count_matches),
    .count_invalid (count_invalid),
    .idle          (idle[4])
  );

  assign idle[5] = 1'b1;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  function automatic bit [62:0] lane_at(input int lane);
    return {pe_flow[9*lane +: 9], pe_seq[16*lane +: 16], pe_type[4*lane +: 4], pe_status[2*lane +: 2],
            pe_rec[20*lane +: 20], pe_fidx[3*lane +: 3], pe_match[lane], pe_fmap[8*lane +: 8]};
  endfunction

  // Offer a group of random lanes to the extractor port
  task automatic drive_extractor(input bit full, input bit hits);
    ex_valid = full ? 4'b1111 : 4'($urandom);
    for (int lane = 0; lane < LANES; lane++) begin
      ex_data[128*lane +: 128] = {4{$urandom}};
      ex_type[4*lane +: 4] = 4'($urandom);
      ex_flow[9*lane +: 9] = 9'(flow_pool[$urandom_range(0, 3)]);
      ex_seq[16*lane +: 16] = 16'(next_seq + lane);
    end
    if (ex_ready[0]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (ex_valid[lane]) begin
          result_t result;
          int      seq;
          int      pick;
          seq = next_seq + lane;
          pick = hits ? $urandom_range(0, 99) : $urandom_range(40, 99);
          result = '0;
          result.flow = ex_flow[9*lane +: 9];
          result.seq = 16'(seq);
          result.ftype = ex_type[4*lane +: 4];
          result.status = (pick < 40) ? STATUS_HIT : ((pick < 85) ? STATUS_MISS : STATUS_INVALID);
          if (result.status == STATUS_HIT) begin
            result.rec = 20'($urandom_range(1, 3));
            result.fidx = 3'($urandom);
          end
          outcome[seq] = result;
          accepted_at[seq] = cycle + 1;
          expected.push_back(expect_lane(result.flow, result.seq, result.ftype, result.status, result.rec,
                                         result.fidx, 4'd2));
        end
      end
      next_seq += 4;
    end
  endtask

  // Modelled pass digest
  function automatic logic [FP_BITS+BUCKET_BITS-1:0] pass_digest(input logic [127:0] data);
    return data[FP_BITS+BUCKET_BITS-1:0] ^ data[127:128-FP_BITS-BUCKET_BITS];
  endfunction

  // Model the partitions
  task automatic run_partitions(input int stall_percent);
    for (int part = 0; part < PARTS; part++) begin
      up_cmd_credit[part] = 1'b0;
      up_valid[part] = 1'b0;
      up_pass[part] = 1'b0;
      up_ins_done[part] = 1'b0;
      up_ins_refused[part] = 1'b0;
      credits[part] += counted_back[part];
      counted_back[part] = returned[part];
      returned[part] = int'(dn_res_credit[part]);
      if (dn_valid[part]) begin
        slot_s command;
        command.kind = dn_kind[part];
        command.data = dn_data[part];
        command.ftype = dn_type[part];
        command.flow = dn_flow[part];
        command.seq = dn_seq[part];
        queue[part].push_back('{command: command, ready: cycle});
      end

      // Report broadcast outcomes
      if (dn_ins_valid[part]) begin
        outcome_due[part] = cycle + $urandom_range(outcome_min, outcome_max);
      end
      if (outcome_due[part] == cycle) begin
        up_ins_done[part] = $urandom_range(0, 7) != 0;
        up_ins_refused[part] = !up_ins_done[part];
        outcome_due[part] = -1;
        outcomes_pending--;
        last_outcome = cycle;
      end

      if (queue[part].size() != 0 && queue[part][0].ready < cycle && $urandom_range(0, 99) >= stall_percent) begin
        work_s work;
        work = queue[part].pop_front();
        up_cmd_credit[part] = 1'b1;
        if (work.command.kind == CMD_LOOKUP || work.command.kind == CMD_FLOW_CLEAR || work.command.kind == CMD_PASS) begin
          work.ready = cycle + PARTITION_CYCLES - 1;
          pipe[part].push_back(work);
        end
      end
      if (pipe[part].size() != 0 && pipe[part][0].ready <= cycle && credits[part] > 0) begin
        work_s work;
        result_t result;
        work = pipe[part].pop_front();
        credits[part]--;
        if (work.command.kind == CMD_FLOW_CLEAR) begin
          result = '0;
          result.flow_clear = 1'b1;
          result.flow = work.command.flow;
        end else if (work.command.kind == CMD_PASS) begin
          logic [FP_BITS+BUCKET_BITS-1:0] digest;
          digest = pass_digest(work.command.data);
          result = '0;
          result.status = (work.command.ftype == 4'hf) ? STATUS_INVALID : STATUS_MISS;
          {result.ftype, result.seq, result.rec} = digest[BUCKET_BITS +: FP_BITS];
          {result.fidx, result.flow} = {2'b00, digest[BUCKET_BITS-1:0]};
          up_pass[part] = 1'b1;
        end else begin
          result = outcome[int'(work.command.seq)];
        end
        up_valid[part] = 1'b1;
        up_flow_clear[part] = result.flow_clear;
        up_status[part] = result.status;
        up_rec[part] = result.rec;
        up_fidx[part] = result.fidx;
        up_flow[part] = result.flow;
        up_seq[part] = result.seq;
        up_type[part] = result.ftype;
      end
    end
  endtask

  // Present passes one at a time
  task automatic drive_inserts();
    if (pass_taken) begin
      int wait_cycles;
      pass_valid = 1'b0;
      pass_taken = 1'b0;
      wait_cycles = cycle - pass_raised;
      wait_min = (wait_cycles < wait_min) ? wait_cycles : wait_min;
      wait_max = (wait_cycles > wait_max) ? wait_cycles : wait_max;
    end
    if (inserts_on && !insert_open && !cmd_valid && $urandom_range(0, 99) < insert_percent) begin
      pass_valid = 1'b1;
      pass_data = {4{$urandom}};
      pass_type = ($urandom_range(0, 5) == 0) ? 4'hf : 4'($urandom_range(0, 14));
      ins_rec = 20'($urandom);
      ins_fidx = 3'($urandom);
      pass_raised = cycle;
      insert_open = 1'b1;
      passes++;
    end
  endtask

  // Check inserts on the spine
  task automatic check_inserts();
    int pass_part;
    int lookups;
    logic [PARTS-1:0] lookup_parts;
    pass_part = -1;
    lookups = 0;
    lookup_parts = '0;
    for (int part = 0; part < PARTS; part++) begin
      if (dn_valid[part] && dn_kind[part] == CMD_PASS) begin
        if (pass_part >= 0 || dn_data[part] !== pass_data || dn_type[part] !== pass_type) begin
          $error("cycle %0d partition %0d: pass does not carry the waiting insert", cycle, part);
          errors++;
        end
        pass_part = part;
      end
      if (dn_valid[part] && dn_kind[part] == CMD_LOOKUP) begin
        lookups++;
        lookup_parts[part] = 1'b1;
      end
      if (dn_valid[part] && dn_mark[part] && !dn_ins_valid[part]) begin
        $error("cycle %0d partition %0d: mark without a broadcast", cycle, part);
        errors++;
      end
      if (dn_ins_valid[part] && dn_valid[part] && dn_kind[part] == CMD_MARK) begin
        marker_slots++;
      end
      if (dn_ins_valid[part] && dn_kind[part] != CMD_MARK && dn_kind[part] != CMD_LOOKUP) begin
        $error("cycle %0d partition %0d: broadcast marks a command of kind %0d", cycle, part, dn_kind[part]);
        errors++;
      end
    end

    // Check the pass placement
    if (pass_part >= 0) begin
      logic [PARTS-1:0] ahead;
      ahead = '0;
      for (int k = 1; k <= lookups; k++) begin
        ahead[(pass_part - k + PARTS) % PARTS] = 1'b1;
      end
      if (ahead !== lookup_parts) begin
        $error("cycle %0d: pass in partition %0d does not follow the lookups %b", cycle, pass_part, lookup_parts);
        errors++;
      end
      if (lookups == 0) begin
        passes_alone++;
        phase_alone++;
      end
    end

    // Check the broadcast
    if (dn_ins_valid !== {PARTS{ins_sent}}) begin
      $error("cycle %0d: side bus valid %b with ins_sent %b", cycle, dn_ins_valid, ins_sent);
      errors++;
    end
    if (ins_sent) begin
      logic [FP_BITS+BUCKET_BITS-1:0] digest;
      digest = pass_digest(pass_data);
      broadcasts++;
      if (dn_valid !== '1 || dn_mark !== '1) begin
        $error("cycle %0d: broadcast with slots %b and marks %b", cycle, dn_valid, dn_mark);
        errors++;
      end
      for (int part = 0; part < PARTS; part++) begin
        if ({dn_ins_fp[part], dn_ins_b1[part]} !== digest || dn_ins_rec[part] !== ins_rec
            || dn_ins_fidx[part] !== ins_fidx) begin
          $error("cycle %0d partition %0d: broadcast of fp %h b1 %h rec %h fidx %0d, expected fp %h b1 %h rec %h fidx %0d",
                 cycle, part, dn_ins_fp[part], dn_ins_b1[part], dn_ins_rec[part], dn_ins_fidx[part],
                 digest[BUCKET_BITS +: FP_BITS], digest[BUCKET_BITS-1:0], ins_rec, ins_fidx);
          errors++;
        end
      end
      if (!insert_open || pass_type == 4'hf) begin
        $error("cycle %0d: broadcast with no valid insert waiting", cycle);
        errors++;
      end
      if (outcomes_pending != 0 || cycle < last_outcome + 3) begin
        $error("cycle %0d: broadcast before every outcome of the last one was back", cycle);
        errors++;
      end

      // Check the insert's place time
      place_max = (cycle - pass_raised > place_max) ? cycle - pass_raised : place_max;
      if (judge_place) begin
        int slack;
        slack = ((pass_raised + 121 > last_outcome + 5) ? pass_raised + 121 : last_outcome + 5) - cycle;
        place_slack = (slack < place_slack) ? slack : place_slack;
      end
      if (judge_place && cycle - pass_raised > 121 && cycle > last_outcome + 5) begin
        $error("cycle %0d: broadcast %0d cycles after its pass was raised, %0d after the last outcome", cycle,
               cycle - pass_raised, cycle - last_outcome);
        errors++;
      end
      outcomes_pending = PARTS;
      insert_open = 1'b0;
    end

    // Check a refused pass
    if (pass_refused) begin
      pass_refusals++;
      if (!insert_open || pass_type != 4'hf) begin
        $error("cycle %0d: pass refused with no invalid insert waiting", cycle);
        errors++;
      end
      insert_open = 1'b0;
    end
    if (ins_full && insert_open && {ins_fp, ins_b1} !== pass_digest(pass_data)) begin
      $error("cycle %0d: insert register holds fp %h b1 %h", cycle, ins_fp, ins_b1);
      errors++;
    end
  endtask

  // Check every delivered result, its order and its latency
  task automatic check_outputs(input bit exact_latency);
    if (!pe_ready) begin
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (pe_valid[lane]) begin
        bit [62:0] want;
        int        latency;
        if (expected.size() == 0) begin
          $error("cycle %0d lane %0d: unexpected result", cycle, lane);
          errors++;
          continue;
        end
        want = expected.pop_front();
        if (lane_at(lane) !== want) begin
          $error("cycle %0d lane %0d: got %h, expected %h", cycle, lane, lane_at(lane), want);
          errors++;
        end
        latency = cycle - accepted_at[int'(pe_seq[16*lane +: 16])];
        latency_min = (latency < latency_min) ? latency : latency_min;
        latency_max = (latency > latency_max) ? latency : latency_max;
        if (exact_latency && latency != LATENCY) begin
          $error("cycle %0d lane %0d: latency %0d", cycle, lane, latency);
          errors++;
        end
        delivered++;
      end
    end
  endtask

  // Check that the ingress is idle exactly when it presents no group, also while the skid
  // buffer holds one behind an empty lane register
  task automatic check_ingress_idle();
    if (idle[0] === group_valid) begin
      $error("cycle %0d: ingress idle is %b while group_valid is %b", cycle, idle[0], group_valid);
      errors++;
    end
  endtask

  // Sample takes at the edge
  always @(posedge clk) begin
    if (pass_valid && pass_take) begin
      pass_taken = 1'b1;
    end
    if (cmd_valid && cmd_take) begin
      cmd_taken = 1'b1;
    end
  end

  task automatic run_phase(input int phase, input bit full, input bit hits, input int stall_percent,
                           input int ready_percent, input int command_percent, input int inserts_percent);
    int offered;
    int first_cycle;
    int last_cycle;
    int phase_passes;
    int held_back;
    int low_run;
    int long_gaps;
    bit exact;
    offered = 0;
    first_cycle = cycle + 1;
    last_cycle = cycle;
    latency_min = 1000;
    latency_max = 0;
    wait_min = 1000;
    place_max = 0;
    place_slack = 1000;
    low_run = 0;
    long_gaps = 0;
    judge_place = stall_percent == 0 && ready_percent == 100;

    // Shorten outcomes where judged
    // Short outcome delays let the 121-cycle bound, rather than the last outcome, decide the place.
    outcome_min = judge_place ? 5 : 20;
    outcome_max = judge_place ? 30 : 150;
    wait_max = 0;
    phase_alone = 0;
    phase_passes = passes;
    insert_percent = inserts_percent;
    exact = !hits && stall_percent == 0 && ready_percent == 100 && command_percent == 0
            && (!full || inserts_percent == 0);
    $display("- phase %0d: %s groups, hits %0d, stalls %0d%%, pe_ready %0d%%, commands %0d%%, inserts %0d%%", phase,
             full ? "full" : "random", hits, stall_percent, ready_percent, command_percent, inserts_percent);
    while (offered < GROUPS_PER_PHASE || expected.size() != 0 || idle != '1 || insert_open || pass_valid
           || outcomes_pending != 0) begin
      @(negedge clk);
      cycle++;
      pe_ready = ($urandom_range(0, 99) < ready_percent);
      check_outputs(exact);
      check_ingress_idle();
      check_inserts();
      // Raise passes amid groups
      // A pass raised near either end of the phase has no group to wait behind and goes alone at once.
      inserts_on = offered >= 8 && offered + 2 * PASS_WAIT < GROUPS_PER_PHASE && inserts_percent != 0;
      if (offered < GROUPS_PER_PHASE) begin
        if (ex_ready[0]) begin
          offered++;
          last_cycle = cycle;
          long_gaps += int'(low_run > 1);
          low_run = 0;
        end else if (offered != 0) begin
          low_run++;
        end
        drive_extractor(full, hits);
      end else begin
        ex_valid = '0;
      end
      drive_inserts();
      if (cmd_taken || !cmd_valid) begin
        cmd_taken = 1'b0;
        cmd_valid = !insert_open && $urandom_range(0, 99) < command_percent;
        cmd_kind = ($urandom_range(0, 1) == 0) ? CMD_FLOW_CLEAR : 3'($urandom_range(2, 4));
        if (cmd_valid && cmd_kind == CMD_FLOW_CLEAR) begin
          commands++;
        end
      end
      run_partitions(stall_percent);
      if (cycle > 2000000) begin
        $fatal(1, "phase %0d did not drain", phase);
      end
    end
    cmd_valid = 1'b0;
    phase_passes = passes - phase_passes;
    held_back = last_cycle - first_cycle + 1 - offered;
    $display("- phase %0d: %0d groups accepted in %0d cycles, latency %0d to %0d cycles", phase, offered,
             last_cycle - first_cycle + 1, latency_min, latency_max);
    if (phase_passes != 0) begin
      $display("- phase %0d: %0d passes, %0d in a cycle of their own, waiting %0d to %0d cycles, placed within %0d cycles (%0d to spare)",
               phase, phase_passes, phase_alone, wait_min, wait_max, place_max, place_slack);
    end

    // Check extractor gaps
    if (full && !hits && stall_percent == 0 && ready_percent == 100 && (held_back != phase_alone || long_gaps != 0)) begin
      $error("phase %0d: extractor was held back %0d cycles at full rate, %0d gaps of more than a cycle, %0d passes went alone",
             phase, held_back, long_gaps, phase_alone);
      errors++;
    end

    // Check the fallback wait
    // Counted from the cycle the pass is first presented to the edge that takes it, the wait is PASS_WAIT + 1.
    if (full && !hits && stall_percent == 0 && ready_percent == 100 && inserts_percent != 0) begin
      if (phase_passes == 0 || phase_alone != phase_passes || wait_min != PASS_WAIT + 1 || wait_max != PASS_WAIT + 1) begin
        $error("phase %0d: passes behind full groups did not wait %0d cycles and go alone", phase, PASS_WAIT);
        errors++;
      end
      if (latency_max > LATENCY + 1) begin
        $error("phase %0d: latency up to %0d cycles", phase, latency_max);
        errors++;
      end
    end
  endtask

  initial begin
    errors = 0;
    delivered = 0;
    commands = 0;
    cycle = 0;
    next_seq = 0;
    rst_n = 1'b0;
    open = 1'b0;
    pe_ready = 1'b1;
    ex_valid = '0;
    ex_data = '0;
    ex_type = '0;
    ex_flow = '0;
    ex_seq = '0;
    cmd_valid = 1'b0;
    cmd_kind = CMD_FLOW_CLEAR;
    cmd_flow = 9'd500;
    pass_valid = 1'b0;
    pass_data = '0;
    pass_type = '0;
    ins_rec = '0;
    ins_fidx = '0;
    inserts_on = 1'b0;
    insert_open = 1'b0;
    pass_taken = 1'b0;
    cmd_taken = 1'b0;
    outcomes_pending = 0;
    last_outcome = -100;
    passes = 0;
    passes_alone = 0;
    pass_refusals = 0;
    broadcasts = 0;
    marker_slots = 0;
    up_cmd_credit = '0;
    up_valid = '0;
    up_pass = '0;
    up_ins_done = '0;
    up_ins_refused = '0;
    up_flow_clear = '0;
    up_status = '0;
    up_rec = '0;
    up_fidx = '0;
    up_flow = '0;
    up_seq = '0;
    up_type = '0;
    for (int part = 0; part < PARTS; part++) begin
      credits[part] = RESULT_CREDITS;
      returned[part] = 0;
      counted_back[part] = 0;
      outcome_due[part] = -1;
    end

    // Keep the cleared flow out of the pool, so that clears change no result
    for (int index = 0; index < 4; index++) begin
      flow_pool[index] = $urandom_range(0, 499);
    end

    $display("- clearing the flow table");
    repeat (260) begin
      @(negedge clk);
      cycle++;
    end
    clear_all();
    rst_n = 1'b1;
    open = 1'b1;

    run_phase(0, 1'b1, 1'b0, 0, 100, 0, 0);
    run_phase(1, 1'b0, 1'b1, 10, 80, 5, 5);
    run_phase(2, 1'b1, 1'b1, 30, 50, 20, 5);
    run_phase(3, 1'b0, 1'b1, 60, 50, 20, 5);
    run_phase(4, 1'b1, 1'b0, 0, 100, 0, 0);
    run_phase(5, 1'b0, 1'b0, 0, 100, 0, 20);
    run_phase(6, 1'b1, 1'b0, 0, 100, 0, 20);

    $display("- %0d results delivered, %0d flow clears offered", delivered, commands);
    $display("- %0d passes, %0d in a cycle of their own, %0d refused, %0d broadcasts, %0d marker slots", passes,
             passes_alone, pass_refusals, broadcasts, marker_slots);
    if (broadcasts == 0 || pass_refusals == 0 || marker_slots == 0 || passes_alone == passes) begin
      $error("an insert case was never reached");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS top_datapath_tb");
    end else begin
      $display("FAIL top_datapath_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
