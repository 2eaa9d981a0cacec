// Result FIFO and output slots

module pe_egress
  import apus_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       in_valid,
  input  logic [LANES-1:0][62:0] in_lane,
  output logic                   in_space,
  output logic [3:0]             pe_valid,
  input  logic                   pe_ready,
  output logic [35:0]            pe_flow,
  output logic [63:0]            pe_seq,
  output logic [15:0]            pe_type,
  output logic [7:0]             pe_status,
  output logic [79:0]            pe_rec,
  output logic [11:0]            pe_fidx,
  output logic [3:0]             pe_match,
  output logic [31:0]            pe_fmap,
  output logic [2:0]             count_results,
  output logic [2:0]             count_hits,
  output logic [2:0]             count_matches,
  output logic [2:0]             count_invalid,
  output logic                   idle
);

  // Groups that can wait behind the output slots. At full rate one slot is free,
  // and it takes one of the three groups in flight in cooc (the one being taken,
  // the one in its first stage and the one in its result registers).
  localparam int FIFO_GROUPS = 2;
  localparam int SLOTS = 2;
  localparam int GROUP_BITS = LANES * 64;
  localparam int PIN_SELECTS = 16;
  localparam int SELECT_BITS = GROUP_BITS / PIN_SELECTS;

  typedef logic [GROUP_BITS-1:0] group_t;

  logic                     arriving;
  group_t                   in_group;
  logic                     write_ptr_q;
  logic                     read_ptr_q;
  logic [1:0]               fifo_count_q;
  logic                     fifo_empty;
  logic                     slot_free;
  logic                     bypass;
  logic                     push;
  logic                     pop;
  group_t [FIFO_GROUPS-1:0] fifo_q;
  group_t                   fifo_head;
  group_t                   out_next;
  logic                     taken_last_q;
  logic [2:0]               in_flight;
  logic                     select_q;
  logic [PIN_SELECTS-1:0]   pin_select_q;
  logic                     delivered_q;
  logic                     current_full;
  logic                     other_free;
  logic [SLOTS-1:0]         slot_load;
  logic [SLOTS-1:0][LANES-1:0] slot_valid;
  group_t [SLOTS-1:0]       slot_group;
  group_t                   presented;
  logic [LANES-1:0]         freed_valid;
  group_t                   freed_group;
  logic [2:0]               freed_results;
  logic [2:0]               freed_hits;
  logic [2:0]               freed_matches;
  logic [2:0]               freed_invalid;

  // Pack the incoming group
  assign arriving = in_valid != '0;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      in_group[64*lane +: 64] = {in_valid[lane], in_lane[lane]};
    end
  end

  assign fifo_empty = fifo_count_q == 2'd0;

  // Find a free output slot
  // A slot delivered at the last edge counts as free, because it is refilled or
  // emptied at this one.
  assign current_full = slot_valid[select_q] != '0;
  assign other_free = delivered_q || (slot_valid[!select_q] == '0);
  assign slot_free = !current_full || other_free;
  assign bypass = fifo_empty && slot_free;
  assign push = arriving && !bypass;
  assign pop = slot_free && !fifo_empty;

  // Write every arriving group into the FIFO and let the pointer decide.
  // This keeps pe_ready out of the FIFO clock gates.
  for (genvar entry = 0; entry < FIFO_GROUPS; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (arriving && (write_ptr_q == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    group_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= in_group;
    end

    assign fifo_q[entry] = entry_q;
  end

  assign fifo_head = fifo_q[read_ptr_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
      fifo_count_q <= 2'd0;
    end else begin
      if (push) begin
        write_ptr_q <= !write_ptr_q;
      end
      if (pop) begin
        read_ptr_q <= !read_ptr_q;
      end
      fifo_count_q <= fifo_count_q + 2'(push) - 2'(pop);
    end
  end

  // Fill the presented slot when it is empty, else the other one
  assign out_next = fifo_empty ? in_group : fifo_head;

  always_comb begin
    slot_load = '0;
    if (arriving || !fifo_empty) begin
      slot_load[select_q] = !current_full;
      slot_load[!select_q] = current_full && other_free;
    end
  end

  // Output slots
  // The slots load from registered state alone and never see pe_ready.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                   slot_clk;
    logic [LANES-1:0]       valid_q;
    logic [LANES-1:0][62:0] lane_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= '0;
      end else if (slot_load[slot]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          valid_q[lane] <= out_next[64*lane + 63];
        end
      end else if (delivered_q && (select_q != 1'(slot))) begin
        valid_q <= '0;
      end
    end

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_q[lane] <= out_next[64*lane +: 63];
      end
    end

    assign slot_valid[slot] = valid_q;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        slot_group[slot][64*lane +: 64] = {valid_q[lane], lane_q[lane]};
      end
    end
  end

  // Deliver the presented slot
  // pe_ready comes from a pin at the far edge of the block with no cell under its wire, so it
  // reaches only the selects and the delivered flag. A delivery flips every select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= 1'b0;
      pin_select_q <= '0;
      delivered_q <= 1'b0;
    end else begin
      select_q <= select_q ^ (pe_ready && current_full);
      pin_select_q <= pin_select_q ^ {PIN_SELECTS{pe_ready && current_full}};
      delivered_q <= pe_ready && current_full;
    end
  end

  // Drive the pins through one mux
  // Give each copy of the select the muxes of 16 pins alone, to keep its load small on the
  // short output paths.
  always_comb begin
    for (int index = 0; index < GROUP_BITS; index++) begin
      presented[index] = pin_select_q[index / SELECT_BITS] ? slot_group[1][index] : slot_group[0][index];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      {pe_valid[lane], pe_flow[9*lane +: 9], pe_seq[16*lane +: 16], pe_type[4*lane +: 4],
       pe_status[2*lane +: 2], pe_rec[20*lane +: 20], pe_fidx[3*lane +: 3],
       pe_match[lane], pe_fmap[8*lane +: 8]} = presented[64*lane +: 64];
    end
  end

  // Count the group delivered at the last edge
  // Its slot holds it until the next edge, so the counts need no register of their own.
  assign freed_valid = delivered_q ? slot_valid[!select_q] : '0;
  assign freed_group = slot_group[!select_q];

  always_comb begin
    freed_results = '0;
    freed_hits = '0;
    freed_matches = '0;
    freed_invalid = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] status;
      logic       match;
      status = freed_group[64*lane + 32 +: 2];
      match = freed_group[64*lane + 8];
      if (freed_valid[lane]) begin
        freed_results = freed_results + 3'd1;
        if (status == STATUS_HIT) begin
          freed_hits = freed_hits + 3'd1;
        end
        if (match) begin
          freed_matches = freed_matches + 3'd1;
        end
        if (status == STATUS_INVALID) begin
          freed_invalid = freed_invalid + 3'd1;
        end
      end
    end
  end

  assign count_results = freed_results;
  assign count_hits = freed_hits;
  assign count_matches = freed_matches;
  assign count_invalid = freed_invalid;

  // Allow a take while every group in flight still fits. Each cycle that
  // offered space is counted as a take, because the take is not seen here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_last_q <= 1'b0;
    end else begin
      taken_last_q <= in_space;
    end
  end

  assign in_flight = {1'b0, fifo_count_q} + {2'b00, current_full} + {2'b00, !other_free}
    + {2'b00, taken_last_q} + {2'b00, arriving};
  assign in_space = in_flight <= 3'(FIFO_GROUPS + SLOTS - 1);

  assign idle = fifo_empty && !current_full && other_free;

endmodule
