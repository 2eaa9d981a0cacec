// Reorder window and retire

module reorder
  import apus_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [PARTS-1:0]                up_valid,
  input  logic [PARTS-1:0]                up_pass,
  input  logic [PARTS-1:0]                up_flow_clear,
  input  logic [PARTS-1:0][1:0]           up_status,
  input  logic [PARTS-1:0][REC_BITS-1:0]  up_rec,
  input  logic [PARTS-1:0][FIDX_BITS-1:0] up_fidx,
  input  logic [PARTS-1:0][FLOW_BITS-1:0] up_flow,
  input  logic [PARTS-1:0][SEQ_BITS-1:0]  up_seq,
  input  logic [PARTS-1:0][TYPE_BITS-1:0] up_type,
  output logic [PARTS-1:0]                dn_res_credit,
  output logic [LANES-1:0]                head_valid,
  output result_t [LANES-1:0]             head,
  input  logic [2:0]                      take,
  output logic                            ins_full,
  output logic [FP_BITS-1:0]              ins_fp,
  output logic [BUCKET_BITS-1:0]          ins_b1,
  output logic                            pass_refused,
  input  logic                            ins_take,
  output logic                            idle
);

  localparam int ENTRIES = RESULT_CREDITS;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  // Window status of a hash pass, a value that no lookup returns
  localparam logic [1:0] STATUS_PASS = 2'd3;

  logic [1:0]                          turn_q;
  logic [PARTS-1:0]                    pop;
  logic [PARTS-1:0]                    not_empty;
  logic [PARTS-1:0]                    credit_q;
  logic [PARTS-1:0][POINTER_BITS-1:0]  write_ptr_q;
  logic [PARTS-1:0][POINTER_BITS-1:0]  read_ptr_q;
  logic [PARTS-1:0][COUNT_BITS-1:0]    count_q;
  result_t [PARTS-1:0]                 up_result;
  result_t [PARTS-1:0]                 queue_head;
  logic [PARTS-1:0]                    pass_ready;
  logic [PARTS-1:0]                    pass_pop;
  logic                                pass_retire;
  logic                                pass_invalid;
  result_t                             pass_head;
  logic                                ins_clk;

  // Arm the full-queue check at the first edge in reset. This flag feeds only the
  // assertion, because a gate-level run starts the counts and the partitions'
  // outputs at random, which an assertion cannot tell from a fault.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // One in-order queue per partition
  for (genvar part = 0; part < PARTS; part++) begin : g_queue
    result_t [ENTRIES-1:0] entry_q;

    // Store a pass with status 3, which no lookup returns, and its normalize outcome in fidx
    // bit 2, which a pass leaves zero
    assign up_result[part] = '{
      flow_clear: up_flow_clear[part],
      status:     up_pass[part] ? STATUS_PASS : up_status[part],
      rec:        up_rec[part],
      fidx:       {up_pass[part] ? (up_status[part] == STATUS_INVALID) : up_fidx[part][2], up_fidx[part][1:0]},
      flow:       up_flow[part],
      seq:        up_seq[part],
      ftype:      up_type[part]
    };

    // Load an entry straight from the up_ port
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic    entry_clk;
      result_t slot_q;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (up_valid[part] && (write_ptr_q[part] == POINTER_BITS'(entry))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        slot_q <= up_result[part];
      end

      assign entry_q[entry] = slot_q;
    end

    assign queue_head[part] = entry_q[read_ptr_q[part]];
    assign not_empty[part] = count_q[part] != '0;

    // Move the pointers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr_q[part] <= '0;
        read_ptr_q[part] <= '0;
        count_q[part] <= '0;
      end else begin
        if (up_valid[part]) begin
          write_ptr_q[part] <= write_ptr_q[part] + 1'b1;
        end
        if (pop[part]) begin
          read_ptr_q[part] <= read_ptr_q[part] + 1'b1;
        end
        count_q[part] <= count_q[part] + COUNT_BITS'(up_valid[part]) - COUNT_BITS'(pop[part]);
      end
    end

    // A partition sends only against a credit, so a full queue never takes a result
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !(up_valid[part] && (count_q[part] == COUNT_BITS'(ENTRIES))));
  end

  // Present the heads in retire order, stopping at the first empty queue
  always_comb begin
    logic run;
    run = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] part;
      part = turn_q + 2'(lane);
      run = run && not_empty[part];
      head_valid[lane] = run;
      head[lane] = queue_head[part];
    end
  end

  // Pop the taken heads
  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      logic [1:0] offset;
      offset = 2'(part) - turn_q;
      pop[part] = {1'b0, offset} < take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= 2'd0;
      credit_q <= '0;
    end else begin
      turn_q <= turn_q + take[1:0];
      credit_q <= pop;
    end
  end

  assign dn_res_credit = credit_q;

  // Pick out the pass at the head of its queue
  // At most one pass is in the window, so the heads can be merged with an OR.
  always_comb begin
    pass_head = '0;
    for (int part = 0; part < PARTS; part++) begin
      pass_ready[part] = not_empty[part] && (queue_head[part].status == STATUS_PASS);
      pass_pop[part] = pass_ready[part] && pop[part];
      if (pass_ready[part]) begin
        pass_head = pass_head | queue_head[part];
      end
    end
  end

  assign pass_retire = pass_pop != '0;
  assign pass_invalid = pass_head.fidx[2];

  // Insert register
  // The fingerprint and b1 load from the head while the pass waits there, which keeps the
  // retire take out of the clock gate, and only the full flag follows the take.
  clock_gate u_ins_gate (
    .clk         (clk),
    .enable      (pass_ready != '0),
    .test_enable (scan_en),
    .gated_clk   (ins_clk)
  );

  always_ff @(posedge ins_clk) begin
    ins_fp <= {pass_head.ftype, pass_head.seq, pass_head.rec};
    ins_b1 <= {pass_head.fidx[0], pass_head.flow};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ins_full <= 1'b0;
      pass_refused <= 1'b0;
    end else begin
      ins_full <= (ins_full && !ins_take) || (pass_retire && !pass_invalid);
      pass_refused <= pass_retire && pass_invalid;
    end
  end

  assign idle = (not_empty == '0) && !ins_full;

endmodule
