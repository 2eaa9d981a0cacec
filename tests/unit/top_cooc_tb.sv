// Co-occurrence unit testbench

module top_cooc_tb;
  import apus_pkg::*;
  import top_flow_model::*;

  localparam int PHASES = 6;
  localparam int RESULTS_PER_PHASE = 4000;
  localparam int LATENCY = 2;

  // Window status of a pass
  localparam logic [1:0] STATUS_PASS = 2'd3;

  typedef struct {
    result_t   result;
    bit [62:0] lane;
    int        due;
  } expected_s;

  logic                   clk;
  logic                   rst_n;
  logic [3:0]             threshold;
  logic [LANES-1:0]       head_valid;
  result_t [LANES-1:0]    head;
  logic [2:0]             take;
  logic                   out_space;
  logic [LANES-1:0]       out_valid;
  logic [LANES-1:0][62:0] out_lane;
  logic                   test_select;
  logic                   test_ce;
  logic                   test_we;
  logic [7:0]             test_addr;
  logic [127:0]           test_wdata;
  logic [1:0][127:0]      flow_rdata;
  logic                   idle;

  result_t   stream [$];
  expected_s expected [$];
  int        cycle;
  int        errors;
  int        delivered;
  int        merged_groups;
  int        stalled_cycles;
  int        passes;
  int        flow_pool [8];

  cooc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .threshold   (threshold),
    .head_valid  (head_valid),
    .head        (head),
    .take        (take),
    .out_space   (out_space),
    .out_valid   (out_valid),
    .out_lane    (out_lane),
    .test_select (test_select),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .flow_rdata  (flow_rdata),
    .idle        (idle)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Make one random result from a few flows and records
  function automatic result_t random_result(input int phase);
    result_t result;
    int      pick;
    result = '0;
    result.flow = 9'(flow_pool[$urandom_range(0, (phase % 2 == 0) ? 3 : 7)]);
    result.seq = 16'($urandom);
    result.ftype = 4'($urandom);
    pick = $urandom_range(0, 99);
    if (pick < 4 && phase < 4) begin
      result.flow_clear = 1'b1;
      result.status = STATUS_MISS;
    end else if (pick < 8) begin
      result.status = STATUS_PASS;
      result.rec = 20'($urandom);
      result.fidx = 3'($urandom_range(0, 1)) | (3'($urandom_range(0, 1)) << 2);
    end else if (pick < 70) begin
      result.status = STATUS_HIT;
      result.rec = 20'($urandom_range(0, (phase < 2) ? 1 : 5)) + 20'h12340;
      // Keep two records hot in late phases, so that idle slots saturate and tie for eviction
      if (phase >= 4) begin
        result.rec = 20'(($urandom_range(0, 99) < 97) ? $urandom_range(0, 1) : $urandom_range(2, 11)) + 20'h12340;
      end
      result.fidx = 3'($urandom);
    end else if (pick < 90) begin
      result.status = STATUS_MISS;
    end else begin
      result.status = STATUS_INVALID;
    end
    return result;
  endfunction

  // Check one observed group against the reference
  task automatic check_outputs();
    bit seen_gap;
    seen_gap = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!out_valid[lane]) begin
        seen_gap = 1'b1;
      end else begin
        if (seen_gap) begin
          $error("cycle %0d: output lanes not contiguous (%b)", cycle, out_valid);
          errors++;
        end
        if (expected.size() == 0) begin
          $error("cycle %0d: unexpected result on lane %0d", cycle, lane);
          errors++;
        end else begin
          expected_s want;
          want = expected.pop_front();
          if (out_lane[lane] !== want.lane) begin
            $error("cycle %0d lane %0d: got %h, expected %h (flow %0d seq %h)", cycle, lane, out_lane[lane],
                   want.lane, want.result.flow, want.result.seq);
            errors++;
          end
          if (cycle != want.due) begin
            $error("cycle %0d lane %0d: result due in cycle %0d", cycle, lane, want.due);
            errors++;
          end
          delivered++;
        end
      end
    end
  endtask

  // Run the stream through the unit with random space and head sizes
  task automatic run_phase(input int phase, input int space_percent);
    int presented;
    int taken_lanes;
    while (stream.size() != 0 || expected.size() != 0 || !idle) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      presented = $urandom_range(0, 4);
      if ($urandom_range(0, 3) == 0) begin
        presented = 4;
      end
      if (presented > stream.size()) begin
        presented = stream.size();
      end
      out_space = $urandom_range(0, 99) < space_percent;
      for (int lane = 0; lane < LANES; lane++) begin
        head_valid[lane] = lane < presented;
        head[lane] = (lane < presented) ? stream[lane] : result_t'({$urandom, $urandom});
      end
      #1;
      if (int'(take) > presented) begin
        $error("cycle %0d: take %0d beyond %0d presented lanes", cycle, take, presented);
        errors++;
      end
      if (take == 0 && presented != 0 && out_space) begin
        stalled_cycles++;
      end

      // Check passes never stall
      // A pass needs no macro, so it must never stop a group that has output space.
      taken_lanes = int'(take);
      if (out_space && taken_lanes < presented) begin
        result_t first_left;
        first_left = stream[taken_lanes];
        if (first_left.status == STATUS_PASS && !first_left.flow_clear) begin
          $error("cycle %0d: lane %0d holds a pass that was not taken", cycle, take);
          errors++;
        end
      end
      for (int lane = 0; lane < int'(take); lane++) begin
        result_t result;
        result = stream.pop_front();
        if (result.flow_clear) begin
          clear_flow(int'(result.flow));
        end else if (result.status == STATUS_PASS) begin
          passes++;
        end else begin
          expected.push_back('{result: result,
                               lane: expect_lane(result.flow, result.seq, result.ftype, result.status,
                                                 result.rec, result.fidx, threshold),
                               due: cycle + LATENCY});
        end
      end
      if (take > 1) begin
        merged_groups++;
      end
      if (cycle > 200000) begin
        $fatal(1, "phase %0d did not drain", phase);
      end
    end
    @(posedge clk);
    #1;
    head_valid = '0;
  endtask

  // Compare every row of the flow table with the reference
  task automatic compare_table();
    int mismatches;
    mismatches = 0;
    @(negedge clk);
    test_select = 1'b1;
    test_ce = 1'b1;
    test_we = 1'b0;
    for (int row = 0; row < 256; row++) begin
      test_addr = 8'(row);
      @(negedge clk);
      for (int macro = 0; macro < 2; macro++) begin
        int flow;
        flow = 2 * row + macro;
        if (flow_rdata[macro] !== row_image(flow)) begin
          if (mismatches < 5) begin
            $error("flow %0d row %h, expected %h", flow, flow_rdata[macro], row_image(flow));
          end
          mismatches++;
        end
      end
    end
    test_select = 1'b0;
    test_ce = 1'b0;
    errors += mismatches;
    $display("- flow table compared, %0d rows differ", mismatches);
  endtask

  initial begin
    errors = 0;
    delivered = 0;
    merged_groups = 0;
    stalled_cycles = 0;
    passes = 0;
    cycle = 0;
    rst_n = 1'b0;
    threshold = 4'd0;
    head_valid = '0;
    head = '0;
    out_space = 1'b0;
    test_select = 1'b1;
    test_ce = 1'b0;
    test_we = 1'b0;
    test_addr = '0;
    test_wdata = '0;
    for (int index = 0; index < 8; index++) begin
      flow_pool[index] = $urandom_range(0, 511);
    end
    flow_pool[1] = flow_pool[0] ^ 2;

    // Clear both macros through the test port
    $display("- clearing the flow table");
    repeat (2) @(negedge clk);
    test_ce = 1'b1;
    test_we = 1'b1;
    for (int row = 0; row < 256; row++) begin
      test_addr = 8'(row);
      @(negedge clk);
    end
    test_ce = 1'b0;
    test_we = 1'b0;
    test_select = 1'b0;
    clear_all();
    rst_n = 1'b1;

    for (int phase = 0; phase < PHASES; phase++) begin
      threshold = 4'($urandom_range(0, 5));
      for (int count = 0; count < RESULTS_PER_PHASE; count++) begin
        stream.push_back(random_result(phase));
      end
      $display("- phase %0d: threshold %0d, %0d results", phase, threshold, RESULTS_PER_PHASE);
      run_phase(phase, (phase == PHASES - 1) ? 100 : 70);
    end

    compare_table();

    $display("- %0d results checked, %0d groups took more than one lane, %0d stalled cycles, %0d passes dropped",
             delivered, merged_groups, stalled_cycles, passes);
    if (passes == 0) begin
      $error("no pass reached the unit");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS top_cooc_tb");
    end else begin
      $display("FAIL top_cooc_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
