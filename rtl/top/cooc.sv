// Co-occurrence unit and flow table

module cooc
  import apus_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [3:0]                 threshold,
  input  logic [LANES-1:0]           head_valid,
  input  result_t [LANES-1:0]        head,
  output logic [2:0]                 take,
  input  logic                       out_space,
  output logic [LANES-1:0]           out_valid,
  output logic [LANES-1:0][62:0]     out_lane,
  input  logic                       test_select,
  input  logic                       test_ce,
  input  logic                       test_we,
  input  logic [7:0]                 test_addr,
  input  logic [127:0]               test_wdata,
  output logic [1:0][127:0]          flow_rdata,
  output logic                       idle
);

  localparam int SLOTS = 4;
  localparam int MACROS = 2;

  // Window status of a hash pass, a value that no lookup returns
  localparam logic [1:0] STATUS_PASS = 2'd3;

  // One lane between retire and the result registers
  typedef struct packed {
    logic                 hit;
    logic [1:0]           status;
    logic [REC_BITS-1:0]  rec;
    logic [FIDX_BITS-1:0] fidx;
    logic [FLOW_BITS-1:0] flow;
    logic [SEQ_BITS-1:0]  seq;
    logic [TYPE_BITS-1:0] ftype;
    logic [7:0]           fields;
  } lane_t;

  // One flow-table slot as stored
  typedef struct packed {
    logic [REC_BITS-1:0] rec;
    logic [7:0]          bitmap;
    logic [3:0]          age;
  } slot_t;

  // Head classification
  logic [LANES-1:0]              is_clear;
  logic [LANES-1:0]              is_hit;
  logic [LANES-1:0]              needs_macro;
  logic [LANES-1:0]              macro_of;
  logic [LANES-1:0]              lane_ok;
  logic [LANES-1:0]              taken;
  logic [LANES-1:0]              kept;
  logic [LANES-1:0][7:0]         fields_so_far;
  lane_t [LANES-1:0]             head_lane;
  lane_t [LANES-1:0]             packed_lane;
  logic [LANES-1:0]              packed_valid;

  // Macro requests
  logic [MACROS-1:0]             read_request;
  logic [MACROS-1:0]             clear_request;
  logic [MACROS-1:0][7:0]        request_row;
  logic [MACROS-1:0][REC_BITS-1:0] request_rec;
  logic [MACROS-1:0][2:0]        request_hits;
  logic [MACROS-1:0][7:0]        request_fields;

  // Stage after the take edge
  logic [LANES-1:0]              lane_valid_q;
  lane_t [LANES-1:0]             lane_q;
  logic [MACROS-1:0]             write_q;
  logic [MACROS-1:0]             clear_q;
  logic [MACROS-1:0][7:0]        row_q;
  logic [MACROS-1:0][REC_BITS-1:0] rec_q;
  logic [MACROS-1:0][2:0]        hits_q;
  logic [MACROS-1:0][7:0]        fields_q;

  // Read-modify-write
  logic [MACROS-1:0]             ram_ce;
  logic [MACROS-1:0][7:0]        ram_addr;
  logic [MACROS-1:0][127:0]      ram_rdata;
  logic [MACROS-1:0][127:0]      ram_wdata;
  logic [MACROS-1:0][7:0]        base_bitmap;
  logic [LANES-1:0][62:0]        result_lane;
  logic                          stage_clk;
  logic                          result_clk;
  logic [LANES-1:0]              out_valid_q;
  logic [LANES-1:0][62:0]        out_lane_q;

  // Classify the head lanes
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      is_clear[lane] = head[lane].flow_clear;
      is_hit[lane] = !head[lane].flow_clear && (head[lane].status == STATUS_HIT);
      needs_macro[lane] = is_clear[lane] || is_hit[lane];
      macro_of[lane] = head[lane].flow[0];
    end
  end

  // Find the longest prefix that the flow table can take
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ok[lane] = head_valid[lane];
      if (needs_macro[lane] && write_q[macro_of[lane]]) begin
        lane_ok[lane] = 1'b0;
      end
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (needs_macro[lane] && needs_macro[earlier] && (macro_of[lane] == macro_of[earlier])) begin
          if (!(is_hit[lane] && is_hit[earlier]
                && (head[lane].flow == head[earlier].flow)
                && (head[lane].rec == head[earlier].rec))) begin
            lane_ok[lane] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    logic run;
    run = out_space;
    take = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      run = run && lane_ok[lane];
      taken[lane] = run;
      take = take + {2'b00, run};
    end
  end

  // Collect the field bits seen so far for each hit of a merged run
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fields_so_far[lane] = '0;
      for (int earlier = 0; earlier <= lane; earlier++) begin
        if (is_hit[earlier] && (macro_of[earlier] == macro_of[lane])) begin
          fields_so_far[lane][head[earlier].fidx] = 1'b1;
        end
      end
    end
  end

  // Build the macro requests of the taken prefix
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      read_request[macro] = 1'b0;
      clear_request[macro] = 1'b0;
      request_row[macro] = '0;
      request_rec[macro] = '0;
      request_hits[macro] = '0;
      request_fields[macro] = '0;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (head_valid[lane] && needs_macro[lane] && (macro_of[lane] == 1'(macro))) begin
          request_row[macro] = head[lane].flow[8:1];
          request_rec[macro] = head[lane].rec;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (taken[lane] && (macro_of[lane] == 1'(macro))) begin
          if (is_hit[lane]) begin
            read_request[macro] = 1'b1;
            request_hits[macro] = request_hits[macro] + 3'd1;
            request_fields[macro][head[lane].fidx] = 1'b1;
          end
          if (is_clear[lane]) begin
            clear_request[macro] = 1'b1;
          end
        end
      end
    end
  end

  // Pack the lanes that give a result, dropping flow clears and hash passes
  // A pass comes with status 3 from the window. It never needs a macro, so it never holds
  // back the lanes behind it.
  always_comb begin
    logic [2:0] rank;
    rank = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      kept[lane] = taken[lane] && !is_clear[lane] && (head[lane].status != STATUS_PASS);
      head_lane[lane].hit = is_hit[lane];
      head_lane[lane].status = head[lane].status;
      head_lane[lane].rec = head[lane].rec;
      head_lane[lane].fidx = head[lane].fidx;
      head_lane[lane].flow = head[lane].flow;
      head_lane[lane].seq = head[lane].seq;
      head_lane[lane].ftype = head[lane].ftype;
      head_lane[lane].fields = fields_so_far[lane];
    end
    packed_lane = '0;
    packed_valid = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (kept[lane]) begin
        packed_lane[rank[1:0]] = head_lane[lane];
        packed_valid[rank[1:0]] = 1'b1;
      end
      rank = rank + {2'b00, kept[lane]};
    end
  end

  // Register the taken group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= '0;
      write_q <= '0;
      clear_q <= '0;
    end else begin
      lane_valid_q <= packed_valid;
      write_q <= read_request | clear_request;
      clear_q <= clear_request;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (take != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    lane_q <= packed_lane;
    row_q <= request_row;
    rec_q <= request_rec;
    hits_q <= request_hits;
    fields_q <= request_fields;
  end

  // Flow table macros: even flows in macro 0, odd flows in macro 1
  assign ram_ce = read_request | write_q;

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      ram_addr[macro] = write_q[macro] ? row_q[macro] : request_row[macro];
    end
  end

  sram_256x128 u_flow_ram0 (
    .clk         (clk),
    .test_select (test_select),
    .ce          (ram_ce[0]),
    .we          (write_q[0]),
    .addr        (ram_addr[0]),
    .wdata       (ram_wdata[0]),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .rdata       (ram_rdata[0])
  );

  sram_256x128 u_flow_ram1 (
    .clk         (clk),
    .test_select (test_select),
    .ce          (ram_ce[1]),
    .we          (write_q[1]),
    .addr        (ram_addr[1]),
    .wdata       (ram_wdata[1]),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .rdata       (ram_rdata[1])
  );

  assign flow_rdata = ram_rdata;

  // Update the row read at the take edge
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      slot_t [SLOTS-1:0] slot;
      logic [SLOTS-1:0]  in_use;
      logic [SLOTS-1:0]  same_rec;
      logic [SLOTS-1:0]  first_free;
      logic [SLOTS-1:0]  oldest;
      logic [SLOTS-1:0]  chosen;
      logic [3:0]        oldest_age;
      logic              found;
      logic              any_free;

      slot = ram_rdata[macro];

      // Match the record
      for (int index = 0; index < SLOTS; index++) begin
        in_use[index] = slot[index].bitmap != 8'd0;
        same_rec[index] = in_use[index] && (slot[index].rec == rec_q[macro]);
      end
      found = same_rec != '0;

      // Find the lowest free slot
      any_free = 1'b0;
      first_free = '0;
      for (int index = 0; index < SLOTS; index++) begin
        if (!in_use[index] && !any_free) begin
          first_free[index] = 1'b1;
          any_free = 1'b1;
        end
      end

      // Find the oldest slot, lowest first among equals
      oldest = 4'b0001;
      oldest_age = slot[0].age;
      for (int index = 1; index < SLOTS; index++) begin
        if (slot[index].age > oldest_age) begin
          oldest = '0;
          oldest[index] = 1'b1;
          oldest_age = slot[index].age;
        end
      end

      if (found) begin
        chosen = same_rec;
      end else if (any_free) begin
        chosen = first_free;
      end else begin
        chosen = oldest;
      end

      base_bitmap[macro] = '0;
      for (int index = 0; index < SLOTS; index++) begin
        if (same_rec[index]) begin
          base_bitmap[macro] = slot[index].bitmap;
        end
      end

      // Set the fields in the chosen slot and age the others
      for (int index = 0; index < SLOTS; index++) begin
        if (chosen[index]) begin
          slot[index].rec = rec_q[macro];
          slot[index].bitmap = base_bitmap[macro] | fields_q[macro];
          slot[index].age = 4'd0;
        end else if (in_use[index]) begin
          if ({1'b0, slot[index].age} + {2'b00, hits_q[macro]} > 5'd15) begin
            slot[index].age = 4'd15;
          end else begin
            slot[index].age = slot[index].age + {1'b0, hits_q[macro]};
          end
        end
      end

      ram_wdata[macro] = clear_q[macro] ? '0 : slot;
    end
  end

  // Form each result
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] fmap;
      logic [3:0] weight;
      logic       match;
      fmap = '0;
      match = 1'b0;
      if (lane_q[lane].hit) begin
        fmap = base_bitmap[lane_q[lane].flow[0]] | lane_q[lane].fields;
      end
      weight = '0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        weight = weight + {3'b000, fmap[bit_index]};
      end
      match = lane_q[lane].hit && (threshold != 4'd0) && (weight >= threshold);
      result_lane[lane] = {
        lane_q[lane].flow,
        lane_q[lane].seq,
        lane_q[lane].ftype,
        lane_q[lane].status,
        lane_q[lane].hit ? lane_q[lane].rec : {REC_BITS{1'b0}},
        lane_q[lane].hit ? lane_q[lane].fidx : {FIDX_BITS{1'b0}},
        match,
        fmap
      };
    end
  end

  // Result registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= '0;
    end else begin
      out_valid_q <= lane_valid_q;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (lane_valid_q != '0),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_lane_q <= result_lane;
  end

  assign out_valid = out_valid_q;
  assign out_lane = out_lane_q;

  assign idle = (lane_valid_q == '0) && (write_q == '0) && (out_valid_q == '0);

endmodule
