// Candidate striping, hash passes and broadcasts

module dispatch
  import apus_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       group_valid,
  input  logic [3:0]                 group_lanes,
  input  logic [511:0]               group_data,
  input  logic [15:0]                group_type,
  input  logic [35:0]                group_flow,
  input  logic [63:0]                group_seq,
  output logic                       group_take,
  input  logic                       cmd_valid,
  input  logic [2:0]                 cmd_kind,
  input  logic [127:0]               cmd_data,
  input  logic [TYPE_BITS-1:0]       cmd_type,
  input  logic [FLOW_BITS-1:0]       cmd_flow,
  output logic                       cmd_take,
  input  logic                       pass_valid,
  input  logic [127:0]               pass_data,
  input  logic [TYPE_BITS-1:0]       pass_type,
  output logic                       pass_take,
  input  logic                       ins_full,
  input  logic [FP_BITS-1:0]         ins_fp,
  input  logic [BUCKET_BITS-1:0]     ins_b1,
  input  logic [REC_BITS-1:0]        ins_rec,
  input  logic [FIDX_BITS-1:0]       ins_fidx,
  output logic                       ins_take,
  output logic [PARTS-1:0]           dn_valid,
  output logic [PARTS-1:0]           dn_mark,
  output logic [PARTS-1:0][2:0]      dn_kind,
  output logic [PARTS-1:0][127:0]    dn_data,
  output logic [PARTS-1:0][TYPE_BITS-1:0] dn_type,
  output logic [PARTS-1:0][FLOW_BITS-1:0] dn_flow,
  output logic [PARTS-1:0][SEQ_BITS-1:0]  dn_seq,
  output logic                       ins_sent,
  output logic [PARTS-1:0]           dn_ins_valid,
  output logic [PARTS-1:0][FP_BITS-1:0]     dn_ins_fp,
  output logic [PARTS-1:0][BUCKET_BITS-1:0] dn_ins_b1,
  output logic [PARTS-1:0][REC_BITS-1:0]    dn_ins_rec,
  output logic [PARTS-1:0][FIDX_BITS-1:0]   dn_ins_fidx,
  input  logic [PARTS-1:0]           up_cmd_credit,
  input  logic [PARTS-1:0]           up_ins_done,
  input  logic [PARTS-1:0]           up_ins_refused,
  output logic                       idle
);

  localparam int CREDIT_BITS = $clog2(CMD_QUEUE_DEPTH + 1);
  localparam int WAIT_BITS = $clog2(PASS_WAIT + 1);
  localparam int SIDE_BITS = FP_BITS + BUCKET_BITS + REC_BITS + FIDX_BITS;

  // One slot as sent to a partition
  typedef struct packed {
    logic                 mark;
    logic [2:0]           kind;
    logic [127:0]         data;
    logic [TYPE_BITS-1:0] ftype;
    logic [FLOW_BITS-1:0] flow;
    logic [SEQ_BITS-1:0]  seq;
  } slot_t;

  logic [1:0]                   next_part_q;
  logic [PARTS-1:0][CREDIT_BITS-1:0] credit_q;
  logic [PARTS-1:0]             has_credit;
  logic [2:0]                   group_count;
  logic [LANES-1:0][1:0]        lane_rank;
  logic [PARTS-1:0]             group_needs;
  logic [PARTS-1:0][LANES-1:0]  lane_select;
  logic                         cmd_broadcast;
  logic [PARTS-1:0]             cmd_needs;
  logic                         cmd_ready;
  logic                         group_ready;
  logic [1:0]                   free_part;
  logic                         ride_slot;
  logic                         alone_slot;
  logic                         cmd_slot;
  logic                         lane_slot;
  logic                         pass_rides;
  logic                         pass_alone;
  logic [PARTS-1:0]             pass_select;
  logic [PARTS-1:0]             lookup_select;
  logic [PARTS-1:0]             pass_send;
  logic [WAIT_BITS-1:0]         wait_q;
  logic                         wait_over;
  logic [PARTS-1:0]             outcome_q;
  logic [PARTS-1:0]             send;
  logic [PARTS-1:0]             cmd_send;
  logic [PARTS-1:0]             group_send;
  slot_t [PARTS-1:0]            send_slot;
  logic [PARTS-1:0]             stage_valid_q;
  slot_t [PARTS-1:0]            stage_q;
  logic [PARTS-1:0]             spine_valid_q;
  slot_t [PARTS-1:0]            spine_q;
  logic                         stage_ins_q;

  // Count and rank the group's lanes
  always_comb begin
    group_count = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rank[lane] = group_count[1:0];
      group_count = group_count + {2'b00, group_lanes[lane]};
    end
  end

  // Pick the lane for each partition, counting from the next place
  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      logic [1:0] offset;
      offset = 2'(part) - next_part_q;
      group_needs[part] = {1'b0, offset} < group_count;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_select[part][lane] = group_lanes[lane] && (lane_rank[lane] == offset);
      end
    end
  end

  // Check command credits
  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      has_credit[part] = credit_q[part] != '0;
    end
  end

  assign cmd_broadcast = cmd_kind != CMD_FLOW_CLEAR;

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      cmd_needs[part] = cmd_broadcast || (2'(part) == next_part_q);
    end
  end

  assign cmd_ready = (has_credit | ~cmd_needs) == '1;
  assign group_ready = (has_credit | ~group_needs) == '1;

  // Place a waiting pass
  // The pass rides in the place after the last candidate of a group of three or fewer, so the
  // group still fills every partition it would have filled. It takes a cycle of its own only
  // with no group waiting, or once it has waited PASS_WAIT cycles behind full groups.
  assign free_part = next_part_q + group_count[1:0];
  assign wait_over = wait_q == WAIT_BITS'(PASS_WAIT);
  assign ride_slot = pass_valid && group_valid && !group_count[2];
  assign alone_slot = pass_valid && (!group_valid || (wait_over && group_count[2]));
  assign pass_rides = ride_slot && group_ready && has_credit[free_part];
  assign pass_alone = alone_slot && has_credit[next_part_q];
  assign pass_take = pass_rides || pass_alone;

  // Send a register command once the groups ahead of it have gone
  // The extractor is closed while a command waits, so a command never overtakes a group
  // that was accepted before the command reached the core.
  assign cmd_take = cmd_valid && cmd_ready && !group_valid;
  assign group_take = group_valid && group_ready && !pass_alone;

  // Broadcast the insert register with a marked slot to every partition
  // A group still held when the pass leaves is never marked. The command queues then hold
  // at most one marker slot each and commands whose results retire ahead of the pass, so the
  // group has its credits, and goes, well before the pass's result retires.
  assign ins_take = ins_full && (outcome_q == '1) && (has_credit == '1);

  // Choose each partition's slot from the early selects
  // The selects leave out the credits, which only gate the clocks, so the credit checks stay
  // off the 128-bit data muxes. A register command, a pass and a broadcast never wait at
  // once, and a pass that goes alone never shares its cycle with the group.
  assign cmd_slot = cmd_valid && !group_valid;
  assign lane_slot = group_valid && !alone_slot;

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      logic [1:0] offset;
      offset = 2'(part) - next_part_q;
      pass_select[part] = (ride_slot && (offset == group_count[1:0])) || (alone_slot && (offset == 2'd0));
      lookup_select[part] = lane_slot && group_needs[part];
      pass_send[part] = (pass_rides && (2'(part) == free_part)) || (pass_alone && (2'(part) == next_part_q));
    end
  end

  assign cmd_send = cmd_take ? cmd_needs : '0;
  assign group_send = group_take ? group_needs : '0;
  assign send = cmd_send | group_send | pass_send | {PARTS{ins_take}};

  // Build the slot for each partition
  // A partition that gets nothing else in a broadcast cycle gets a marker slot.
  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      send_slot[part] = '0;
      send_slot[part].mark = ins_take;
      if (cmd_slot) begin
        send_slot[part].kind = cmd_kind;
        send_slot[part].data = cmd_data;
        send_slot[part].ftype = cmd_type;
        send_slot[part].flow = cmd_flow;
      end else if (pass_select[part]) begin
        send_slot[part].kind = CMD_PASS;
        send_slot[part].data = pass_data;
        send_slot[part].ftype = pass_type;
      end else if (lookup_select[part]) begin
        send_slot[part].kind = CMD_LOOKUP;
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_select[part][lane]) begin
            send_slot[part].data = group_data[128*lane +: 128];
            send_slot[part].ftype = group_type[4*lane +: 4];
            send_slot[part].flow = group_flow[9*lane +: 9];
            send_slot[part].seq = group_seq[16*lane +: 16];
          end
        end
      end else begin
        send_slot[part].kind = CMD_MARK;
      end
    end
  end

  // Advance the place and the credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_part_q <= 2'd0;
      for (int part = 0; part < PARTS; part++) begin
        credit_q[part] <= CREDIT_BITS'(CMD_QUEUE_DEPTH);
      end
    end else begin
      if (cmd_take && !cmd_broadcast) begin
        next_part_q <= next_part_q + 2'd1;
      end else if (group_take) begin
        next_part_q <= free_part + 2'(pass_rides);
      end else if (pass_alone) begin
        next_part_q <= next_part_q + 2'd1;
      end
      for (int part = 0; part < PARTS; part++) begin
        credit_q[part] <= credit_q[part] - CREDIT_BITS'(send[part]) + CREDIT_BITS'(up_cmd_credit[part]);
      end
    end
  end

  // Count the cycles a pass waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q <= '0;
    end else if (!pass_valid || pass_take) begin
      wait_q <= '0;
    end else if (!wait_over) begin
      wait_q <= wait_q + 1'b1;
    end
  end

  // Collect the outcome pulses of the last broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_q <= '1;
    end else if (ins_take) begin
      outcome_q <= '0;
    end else begin
      outcome_q <= outcome_q | up_ins_done | up_ins_refused;
    end
  end

  // Valid bits of both stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
      spine_valid_q <= '0;
      stage_ins_q <= 1'b0;
      ins_sent <= 1'b0;
      dn_ins_valid <= '0;
    end else begin
      stage_valid_q <= send;
      spine_valid_q <= stage_valid_q;
      stage_ins_q <= ins_take;
      ins_sent <= stage_ins_q;
      dn_ins_valid <= {PARTS{stage_ins_q}};
    end
  end

  // Dispatch and spine registers
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic stage_clk;
    logic spine_clk;

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (send[part]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    slot_t stage_slot_q;
    slot_t spine_slot_q;

    always_ff @(posedge stage_clk) begin
      stage_slot_q <= send_slot[part];
    end

    assign stage_q[part] = stage_slot_q;

    clock_gate u_spine_gate (
      .clk         (clk),
      .enable      (stage_valid_q[part]),
      .test_enable (scan_en),
      .gated_clk   (spine_clk)
    );

    always_ff @(posedge spine_clk) begin
      spine_slot_q <= stage_q[part];
    end

    assign spine_q[part] = spine_slot_q;

    assign dn_mark[part] = spine_q[part].mark;
    assign dn_kind[part] = spine_q[part].kind;
    assign dn_data[part] = spine_q[part].data;
    assign dn_type[part] = spine_q[part].ftype;
    assign dn_flow[part] = spine_q[part].flow;
    assign dn_seq[part] = spine_q[part].seq;
  end

  assign dn_valid = spine_valid_q;

  // Side bus, loaded with the marked slots
  // The insert register and the pass's record ID hold still until the next insert's command,
  // which the core executes only after ins_sent, so they are read here a cycle late. Each
  // partition gets its own copy, placed at its pins like the spine registers, because one
  // register set across the die missed the partitions' input budget.
  for (genvar part = 0; part < PARTS; part++) begin : g_side
    logic                 side_clk;
    logic [SIDE_BITS-1:0] side_q;

    clock_gate u_side_gate (
      .clk         (clk),
      .enable      (stage_ins_q),
      .test_enable (scan_en),
      .gated_clk   (side_clk)
    );

    always_ff @(posedge side_clk) begin
      side_q <= {ins_fp, ins_b1, ins_rec, ins_fidx};
    end

    assign {dn_ins_fp[part], dn_ins_b1[part], dn_ins_rec[part], dn_ins_fidx[part]} = side_q;
  end

  assign idle = (stage_valid_q == '0) && (spine_valid_q == '0) && (outcome_q == '1);

endmodule
