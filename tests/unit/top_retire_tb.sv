// Reorder, co-occurrence and egress testbench

module top_retire_tb;
  import apus_pkg::*;
  import top_flow_model::*;

  localparam int PHASES = 6;
  localparam int RESULTS_PER_PHASE = 3000;

  logic                            clk;
  logic                            rst_n;
  logic [3:0]                      threshold;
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
  logic                            ins_full;
  logic [FP_BITS-1:0]              ins_fp;
  logic [BUCKET_BITS-1:0]          ins_b1;
  logic                            pass_refused;
  logic                            ins_take;
  logic                            reorder_idle;
  logic                            cooc_idle;
  logic                            egress_idle;

  result_t   pending [PARTS][$];
  bit        pending_pass [PARTS][$];
  bit [50:0] passes_due [$];
  int        passes;
  int        phase_passes;
  int        take_delay;
  bit [62:0] expected [$];
  int        credits [PARTS];
  int        returned [PARTS];
  int        counted_back [PARTS];
  int        cycle;
  int        errors;
  int        delivered;
  int        counted [4];
  int        wanted [4];
  int        first_delivery;
  int        last_delivery;
  int        phase_delivered;
  int        flow_pool [6];
  logic [3:0] last_valid;
  logic [62:0] last_lanes [LANES];
  logic       last_ready;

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
    .idle          (reorder_idle)
  );

  cooc u_cooc (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .threshold   (threshold),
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
    .idle        (cooc_idle)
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
    .idle          (egress_idle)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Make one random result; a full-rate phase has no hits
  function automatic result_t random_result(input bit no_hits);
    result_t result;
    int      pick;
    result = '0;
    result.flow = 9'(flow_pool[$urandom_range(0, 5)]);
    result.seq = 16'($urandom);
    result.ftype = 4'($urandom);
    pick = no_hits ? $urandom_range(70, 99) : $urandom_range(0, 99);
    if (pick < 3) begin
      result.flow_clear = 1'b1;
      result.status = STATUS_MISS;
    end else if (pick < 70) begin
      result.status = STATUS_HIT;
      result.rec = 20'($urandom_range(0, 4)) + 20'hab000;
      result.fidx = 3'($urandom);
    end else if (pick < 90) begin
      result.status = STATUS_MISS;
    end else begin
      result.status = STATUS_INVALID;
    end
    return result;
  endfunction

  function automatic bit [62:0] lane_at(input int lane);
    return {pe_flow[9*lane +: 9], pe_seq[16*lane +: 16], pe_type[4*lane +: 4], pe_status[2*lane +: 2],
            pe_rec[20*lane +: 20], pe_fidx[3*lane +: 3], pe_match[lane], pe_fmap[8*lane +: 8]};
  endfunction

  // Drive the partitions' result registers against their credits
  task automatic drive_partitions(input int send_percent);
    for (int part = 0; part < PARTS; part++) begin
      credits[part] += counted_back[part];
      counted_back[part] = returned[part];
      returned[part] = int'(dn_res_credit[part]);
      up_valid[part] = 1'b0;
      up_pass[part] = 1'b0;
      if (pending[part].size() != 0 && credits[part] > 0 && $urandom_range(0, 99) < send_percent) begin
        result_t result;
        result = pending[part].pop_front();
        credits[part]--;
        up_valid[part] = 1'b1;
        up_pass[part] = pending_pass[part].pop_front();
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

  // Check what the policy engine sees and takes
  task automatic check_outputs();
    bit seen_gap;
    seen_gap = 1'b0;
    if (!last_ready && last_valid != 4'b0000) begin
      if (pe_valid !== last_valid) begin
        $error("cycle %0d: pe_valid changed while pe_ready was low", cycle);
        errors++;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (last_valid[lane] && lane_at(lane) !== last_lanes[lane]) begin
          $error("cycle %0d lane %0d: result changed while pe_ready was low", cycle, lane);
          errors++;
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      last_lanes[lane] = lane_at(lane);
      if (!pe_valid[lane]) begin
        seen_gap = 1'b1;
      end else if (seen_gap) begin
        $error("cycle %0d: pe_valid not contiguous (%b)", cycle, pe_valid);
        errors++;
      end
    end
    last_valid = pe_valid;
    last_ready = pe_ready;
    counted[0] += int'(count_results);
    counted[1] += int'(count_hits);
    counted[2] += int'(count_matches);
    counted[3] += int'(count_invalid);
    if (!pe_ready) begin
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (pe_valid[lane]) begin
        if (expected.size() == 0) begin
          $error("cycle %0d lane %0d: unexpected result", cycle, lane);
          errors++;
        end else begin
          bit [62:0] want;
          want = expected.pop_front();
          if (lane_at(lane) !== want) begin
            $error("cycle %0d lane %0d: got %h, expected %h", cycle, lane, lane_at(lane), want);
            errors++;
          end
          delivered++;
          phase_delivered++;
          wanted[0]++;
          wanted[1] += int'(want[33:32] == STATUS_HIT);
          wanted[2] += int'(want[8]);
          wanted[3] += int'(want[33:32] == STATUS_INVALID);
          if (first_delivery < 0) begin
            first_delivery = cycle;
          end
          last_delivery = cycle;
        end
      end
    end
  endtask

  // Check the insert register
  task automatic check_inserts();
    if (pass_refused || (ins_full && take_delay < 0)) begin
      bit [50:0] want;
      if (passes_due.size() == 0) begin
        $error("cycle %0d: pass result with none sent", cycle);
        errors++;
      end else begin
        want = passes_due.pop_front();
        if (pass_refused && !want[50]) begin
          $error("cycle %0d: valid pass refused", cycle);
          errors++;
        end
        if (!pass_refused && (want[50] || {ins_fp, ins_b1} !== want[49:0])) begin
          $error("cycle %0d: insert register holds fp %h b1 %h, expected %h (invalid %b)", cycle, ins_fp, ins_b1,
                 want[49:0], want[50]);
          errors++;
        end
      end
      if (ins_full) begin
        take_delay = $urandom_range(1, 8);
      end
    end
    ins_take = 1'b0;
    if (take_delay == 0) begin
      ins_take = 1'b1;
    end
    if (take_delay >= 0) begin
      take_delay--;
    end
  endtask

  function automatic bit all_idle();
    return reorder_idle && cooc_idle && egress_idle;
  endfunction

  task automatic run_phase(input int phase, input bit no_hits, input int send_percent, input int ready_percent);
    int remaining;
    first_delivery = -1;
    phase_delivered = 0;
    phase_passes = 0;
    for (int count = 0; count < RESULTS_PER_PHASE; count++) begin
      result_t result;
      bit      pass;
      result = random_result(no_hits);

      // Add a pass now and then
      // Passes are spaced so that the window holds one at a time, as the top allows.
      pass = count % 150 == 75;
      if (pass) begin
        bit invalid;
        invalid = $urandom_range(0, 3) == 0;
        result = '0;
        result.status = invalid ? STATUS_INVALID : STATUS_MISS;
        {result.ftype, result.seq, result.rec} = {$urandom, $urandom};
        {result.fidx, result.flow} = {2'b00, 10'($urandom)};
        passes_due.push_back({invalid, result.ftype, result.seq, result.rec, result.fidx[0], result.flow});
        phase_passes++;
        passes++;
      end
      pending[count % PARTS].push_back(result);
      pending_pass[count % PARTS].push_back(pass);
      if (pass) begin
        continue;
      end
      if (result.flow_clear) begin
        clear_flow(int'(result.flow));
      end else begin
        expected.push_back(expect_lane(result.flow, result.seq, result.ftype, result.status, result.rec,
                                       result.fidx, threshold));
      end
    end
    $display("- phase %0d: threshold %0d, sends %0d%%, pe_ready %0d%%", phase, threshold, send_percent,
             ready_percent);
    do begin
      @(negedge clk);
      cycle++;
      if (ready_percent < 100 && $urandom_range(0, 99) < 8) begin
        pe_ready = 1'b0;
      end else if ($urandom_range(0, 99) < ready_percent) begin
        pe_ready = 1'b1;
      end
      check_outputs();
      check_inserts();
      drive_partitions(send_percent);
      remaining = 0;
      for (int part = 0; part < PARTS; part++) begin
        remaining += pending[part].size();
      end
      if (cycle > 1000000) begin
        $fatal(1, "phase %0d did not drain", phase);
      end
    end while (remaining != 0 || expected.size() != 0 || !all_idle() || up_valid != '0 || take_delay >= 0);
    if (ready_percent == 100) begin
      $display("- phase %0d: %0d results in %0d cycles", phase, phase_delivered, last_delivery - first_delivery + 1);
      if (no_hits && send_percent == 100 && (last_delivery - first_delivery + 1) > (phase_delivered + phase_passes + 3) / 4 + 2) begin
        $error("phase %0d: below full rate", phase);
        errors++;
      end
    end
  endtask

  initial begin
    errors = 0;
    delivered = 0;
    cycle = 0;
    counted = '{0, 0, 0, 0};
    wanted = '{0, 0, 0, 0};
    last_valid = '0;
    last_ready = 1'b1;
    rst_n = 1'b0;
    threshold = 4'd0;
    pe_ready = 1'b1;
    up_valid = '0;
    up_pass = '0;
    ins_take = 1'b0;
    take_delay = -1;
    passes = 0;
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
    end
    for (int index = 0; index < 6; index++) begin
      flow_pool[index] = $urandom_range(0, 511);
    end

    // Clear the flow table through the test port while in reset
    $display("- clearing the flow table");
    repeat (260) begin
      @(negedge clk);
      cycle++;
    end
    clear_all();
    rst_n = 1'b1;

    for (int phase = 0; phase < PHASES; phase++) begin
      threshold = 4'($urandom_range(0, 4));
      case (phase)
        0: run_phase(phase, 1'b1, 100, 100);
        1: run_phase(phase, 1'b0, 100, 100);
        2: run_phase(phase, 1'b0, 60, 70);
        3: run_phase(phase, 1'b0, 100, 30);
        4: run_phase(phase, 1'b1, 100, 50);
        default: run_phase(phase, 1'b0, 90, 90);
      endcase
    end
    repeat (3) begin
      @(negedge clk);
      check_outputs();
    end

    if (counted != wanted) begin
      $error("counts %p, expected %p", counted, wanted);
      errors++;
    end
    $display("- %0d results delivered, counts %p, %0d passes", delivered, counted, passes);
    if (passes_due.size() != 0) begin
      $error("%0d passes never reached the insert register", passes_due.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS top_retire_tb");
    end else begin
      $display("FAIL top_retire_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
