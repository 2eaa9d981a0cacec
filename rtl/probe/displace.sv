// Displacement engine, write buffer, stash and bank access

module displace
  import apus_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       clear,

  input  logic                       ins_valid,
  input  logic [FP_BITS-1:0]         ins_fp,
  input  logic [BUCKET_BITS-1:0]     ins_b1,
  input  logic [REC_BITS-1:0]        ins_rec,
  input  logic [FIDX_BITS-1:0]       ins_fidx,
  input  logic                       start,
  output logic                       held_valid,
  output logic                       mark_wait,

  input  logic                       read,
  input  logic [BUCKET_BITS-1:0]     read_b1,
  input  logic [BUCKET_BITS-1:0]     read_b2,

  input  logic [3:0][127:0]          rdata,
  output logic [3:0]                 ram_ce,
  output logic [3:0]                 ram_we,
  output logic [3:0][7:0]            ram_addr,
  output logic [3:0][127:0]          ram_wdata,

  output logic                       idle,
  output logic                       starved,
  output logic                       buffer_dirty,
  output logic [3:0][127:0]          buffer_data,
  output logic [3:0]                 buffer_take,
  output entry_t                     carried,
  output entry_t [STASH_ENTRIES-1:0] stash,
  output logic                       done,
  output logic                       refused,
  output logic [3:0]                 stash_used
);

  localparam int BANKS = 4;
  localparam int STASH_BITS = $clog2(STASH_ENTRIES);
  localparam int DENIAL_BITS = $clog2(STARVE_LIMIT + 1);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    FETCH = 2'd1,
    LIVE  = 2'd2
  } state_t;

  // Meaning of the row that a fetch brings
  typedef enum logic [1:0] {
    FIRST_B2 = 2'd0,
    FIRST_B1 = 2'd1,
    PLACE    = 2'd2,
    KICK     = 2'd3
  } phase_t;

  logic wipe;

  assign wipe = !rst_n || clear;

  // Held entry from the broadcast
  logic                   held_clk;
  logic [FP_BITS-1:0]     held_fp;
  logic [BUCKET_BITS-1:0] held_b1;
  logic [REC_BITS-1:0]    held_rec;
  logic [FIDX_BITS-1:0]   held_fidx;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (ins_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_fp <= ins_fp;
    held_b1 <= ins_b1;
    held_rec <= ins_rec;
    held_fidx <= ins_fidx;
  end

  always_ff @(posedge clk) begin
    if (wipe) begin
      held_valid <= 1'b0;
    end else if (ins_valid) begin
      held_valid <= 1'b1;
    end else if (start) begin
      held_valid <= 1'b0;
    end
  end

  // Engine registers
  state_t                 state;
  phase_t                 phase;
  entry_t                 carry;
  logic [BUCKET_BITS-1:0] x;
  logic [BUCKET_BITS-1:0] other;
  logic [4:0]             kicks;
  logic [1:0]             b2_match;
  logic [1:0]             b2_used;
  logic                   place_slot;
  logic [BANKS-1:0]       use_buffer;
  logic [DENIAL_BITS-1:0] denials;
  logic [BANKS-1:0]       dirty;
  logic [BANKS-1:0]       buffer_present;
  logic [BANKS-1:0][7:0]  buffer_row;

  // Rows as the engine sees them, the buffered row chosen by a select registered at the fetch
  entry_t [BANKS-1:0][1:0] row;
  logic [1:0]              x_bank;
  entry_t                  stored;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      row[b] = use_buffer[b] ? buffer_data[b] : rdata[b];
    end
  end

  assign x_bank = x[9:8];
  assign stored = '{valid: 1'b1, fidx: carry.fidx, rec: carry.rec, fp: carry.fp};

  // Compare with the carried fingerprint
  logic [BANKS-1:0][1:0]    slot_match;
  logic [1:0]               x_match;
  logic [STASH_ENTRIES-1:0] stash_match;
  logic [1:0]               x_used;
  logic                     x_full;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < 2; s++) begin
        slot_match[b][s] = row[b][s].valid && (row[b][s].fp == carry.fp);
      end
    end
    for (int k = 0; k < STASH_ENTRIES; k++) begin
      stash_match[k] = stash[k].valid && (stash[k].fp == carry.fp);
    end
    x_match = slot_match[x_bank];
    x_used = {row[x_bank][1].valid, row[x_bank][0].valid};
  end

  assign x_full = &x_used;

  // Find the victim's other bucket with the victim mux last, to keep the kick loop short
  logic [BANKS-1:0][1:0][BUCKET_BITS-1:0] partner;
  logic [BUCKET_BITS-1:0]                 next;
  entry_t                                 victim;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < 2; s++) begin
        partner[b][s] = x ^ alt_of(row[b][s].fp);
      end
    end
    next = partner[x_bank][carry.fp[0]];
    victim = row[x_bank][carry.fp[0]];
  end

  // Stash state
  logic                  stash_full;
  logic [STASH_BITS-1:0] free_index;
  logic [STASH_BITS-1:0] match_index;
  logic                  stash_hit;

  always_comb begin
    stash_full = 1'b1;
    free_index = '0;
    match_index = '0;
    stash_hit = 1'b0;
    for (int k = STASH_ENTRIES - 1; k >= 0; k--) begin
      if (!stash[k].valid) begin
        stash_full = 1'b0;
        free_index = k[STASH_BITS-1:0];
      end
      if (stash_match[k]) begin
        stash_hit = 1'b1;
        match_index = k[STASH_BITS-1:0];
      end
    end
  end

  // Decide on the live row
  logic live;
  logic write;
  logic write_slot;
  logic kick;
  logic kick_possible;
  logic to_stash;
  logic replace_stash;
  logic refuse;
  logic finish;
  logic place_b2;
  logic place_b2_slot;

  assign live = (state == LIVE);

  always_comb begin
    write = 1'b0;
    write_slot = 1'b0;
    kick = 1'b0;
    to_stash = 1'b0;
    replace_stash = 1'b0;
    refuse = 1'b0;
    finish = 1'b0;
    place_b2 = 1'b0;
    place_b2_slot = 1'b0;
    if (live) begin
      case (phase)
        FIRST_B1: begin
          if (|x_match) begin
            write = 1'b1;
            write_slot = !x_match[0];
            finish = 1'b1;
          end else if (|b2_match) begin
            place_b2 = 1'b1;
            place_b2_slot = !b2_match[0];
          end else if (stash_hit) begin
            replace_stash = 1'b1;
            finish = 1'b1;
          end else if (!x_full) begin
            write = 1'b1;
            write_slot = x_used[0];
            finish = 1'b1;
          end else if (!(&b2_used)) begin
            place_b2 = 1'b1;
            place_b2_slot = b2_used[0];
          end else if (stash_full) begin
            refuse = 1'b1;
          end else begin
            kick = 1'b1;
            write = 1'b1;
            write_slot = carry.fp[0];
          end
        end
        PLACE: begin
          write = 1'b1;
          write_slot = place_slot;
          finish = 1'b1;
        end
        KICK: begin
          if (!x_full) begin
            write = 1'b1;
            write_slot = x_used[0];
            finish = 1'b1;
          end else if (kicks == 5'(MAX_KICKS)) begin
            to_stash = 1'b1;
            finish = 1'b1;
          end else begin
            kick = 1'b1;
            write = 1'b1;
            write_slot = carry.fp[0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Drive a read for a kick as soon as the kick is possible, so that the address does not wait for the compare
  always_comb begin
    kick_possible = 1'b0;
    if (live && phase == KICK) begin
      kick_possible = x_full && (kicks != 5'(MAX_KICKS));
    end else if (live && phase == FIRST_B1) begin
      kick_possible = x_full && (&b2_used) && !(|b2_match) && !stash_hit && !stash_full;
    end
  end

  // Row the engine fetches this cycle
  logic                   want_drive;
  logic                   want;
  logic [BUCKET_BITS-1:0] want_row;
  logic [1:0]             want_bank;

  assign want_drive = (state == FETCH) || (live && phase == FIRST_B2) || kick_possible;
  assign want = (state == FETCH) || (live && phase == FIRST_B2) || kick;

  always_comb begin
    if (state == FETCH) begin
      want_row = x;
    end else if (phase == FIRST_B2) begin
      want_row = other;
    end else begin
      want_row = next;
    end
  end

  assign want_bank = want_row[9:8];

  // Banks the command at issue reads this cycle
  logic [BANKS-1:0]      issue_use;
  logic [BANKS-1:0][7:0] issue_row;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      issue_use[b] = read && ((read_b1[9:8] == 2'(b)) || (read_b2[9:8] == 2'(b)));
      issue_row[b] = (read_b1[9:8] == 2'(b)) ? read_b1[7:0] : read_b2[7:0];
    end
  end

  // Grant the fetch from the buffer when it holds the row, else from a bank that neither issue nor a drain takes.
  // A bank whose buffer holds another unwritten row drains first, so the decision on the fetched row can
  // always put that row into the buffer.
  logic             buffer_hit;
  logic             grant;
  logic             denied;
  logic [BANKS-1:0] fetch_use;

  assign buffer_hit = buffer_present[want_bank] && (buffer_row[want_bank] == want_row[7:0]);
  assign grant = buffer_hit || (!issue_use[want_bank] && !dirty[want_bank]);
  assign denied = want && !grant && issue_use[want_bank];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fetch_use[b] = want_drive && (want_bank == 2'(b)) && !issue_use[b] && !dirty[b];
    end
  end

  // Drive the bank pins: issue first, then a drain, then the engine's fetch
  logic [BANKS-1:0] drain;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      drain[b] = dirty[b] && !issue_use[b];
      ram_ce[b] = issue_use[b] || dirty[b] || fetch_use[b];
      ram_we[b] = drain[b];
      if (issue_use[b]) begin
        ram_addr[b] = issue_row[b];
      end else if (dirty[b]) begin
        ram_addr[b] = buffer_row[b];
      end else begin
        ram_addr[b] = want_row[7:0];
      end
      ram_wdata[b] = buffer_data[b];
    end
  end

  // Write buffer, one row a bank
  // Every live row is loaded into its bank's buffer, changed or not, so the gate enable comes from
  // registers alone. The fetch rule above leaves no other unwritten row there to lose.
  logic [BANKS-1:0] buffer_clk;
  entry_t [1:0]     x_row;
  logic [127:0]     merged;

  assign x_row = row[x_bank];
  assign merged[63:0] = (write && !write_slot) ? stored : x_row[0];
  assign merged[127:64] = (write && write_slot) ? stored : x_row[1];

  for (genvar b = 0; b < BANKS; b++) begin : g_buffer
    logic         load;
    logic [7:0]   stored_row;
    logic [127:0] stored_data;

    assign load = live && (x_bank == 2'(b));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[b])
    );

    always_ff @(posedge buffer_clk[b]) begin
      stored_row <= x[7:0];
      stored_data <= merged;
    end

    assign buffer_row[b] = stored_row;
    assign buffer_data[b] = stored_data;

    always_ff @(posedge clk) begin
      if (wipe) begin
        buffer_present[b] <= 1'b0;
        dirty[b] <= 1'b0;
      end else begin
        if (load) begin
          buffer_present[b] <= 1'b1;
        end
        dirty[b] <= (load && write) || (dirty[b] && !drain[b]);
      end
    end
  end

  assign buffer_dirty = |dirty;

  // Tell compare which of issue's rows it takes from the buffer after this edge
  logic [BANKS-1:0]      next_present;
  logic [BANKS-1:0][7:0] next_row;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      next_present[b] = buffer_present[b] || (live && (x_bank == 2'(b)));
      next_row[b] = (live && (x_bank == 2'(b))) ? x[7:0] : buffer_row[b];
      buffer_take[b] = next_present[b]
        && (((read_b1[9:8] == 2'(b)) && (next_row[b] == read_b1[7:0]))
        || ((read_b2[9:8] == 2'(b)) && (next_row[b] == read_b2[7:0])));
    end
  end

  // Count denied fetches in a row, then let the engine win its bank
  always_ff @(posedge clk) begin
    if (wipe) begin
      denials <= '0;
      starved <= 1'b0;
    end else begin
      if (denied) begin
        denials <= denials + 1'b1;
      end else begin
        denials <= '0;
      end
      starved <= (denied && (denials == DENIAL_BITS'(STARVE_LIMIT - 1))) || (starved && !(want && grant));
    end
  end

  // Hold the marked slot from the broadcast to the first decision when the stash is full
  // The stash cannot change in that time, since the engine is idle at a broadcast, and a register here
  // keeps the stash compare off issue's advance.
  always_ff @(posedge clk) begin
    if (wipe) begin
      mark_wait <= 1'b0;
    end else if (ins_valid) begin
      mark_wait <= stash_full;
    end else if (live && (phase == FIRST_B1)) begin
      mark_wait <= 1'b0;
    end
  end

  // Step the engine. The carried entry loads through the flop enable, not a clock gate, because the
  // kick decision arrives too late for the gate's enable.
  always_ff @(posedge clk) begin
    if (wipe) begin
      state <= IDLE;
      carry.valid <= 1'b0;
      use_buffer <= '0;
      done <= 1'b0;
      refused <= 1'b0;
    end else begin
      done <= finish;
      refused <= refuse;

      // Select the buffered row for the next cycle when the fetch is granted
      for (int b = 0; b < BANKS; b++) begin
        use_buffer[b] <= want && grant && buffer_hit && (want_bank == 2'(b));
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= FETCH;
            phase <= FIRST_B2;
            carry <= '{valid: 1'b1, fidx: held_fidx, rec: held_rec, fp: held_fp};
            x <= held_b1 ^ alt_of(held_fp);
            other <= held_b1;
            kicks <= '0;
          end
        end
        FETCH: begin
          if (grant) begin
            state <= LIVE;
          end
        end
        LIVE: begin
          case (phase)
            FIRST_B2: begin
              b2_match <= x_match;
              b2_used <= x_used;
              x <= other;
              other <= x;
              phase <= FIRST_B1;
              state <= grant ? LIVE : FETCH;
            end
            FIRST_B1, KICK: begin
              if (place_b2) begin
                state <= FETCH;
                phase <= PLACE;
                place_slot <= place_b2_slot;
                x <= other;
              end else if (kick) begin
                state <= grant ? LIVE : FETCH;
                phase <= KICK;
                carry <= victim;
                x <= next;
                kicks <= kicks + 5'd1;
              end else begin
                state <= IDLE;
                carry.valid <= 1'b0;
              end
            end
            default: begin
              state <= IDLE;
              carry.valid <= 1'b0;
            end
          endcase
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Stash entries
  logic [STASH_ENTRIES-1:0] stash_clk;

  for (genvar k = 0; k < STASH_ENTRIES; k++) begin : g_stash
    logic        load;
    logic        used;
    logic [62:0] slot;

    assign load = (to_stash && (free_index == k[STASH_BITS-1:0]))
      || (replace_stash && (match_index == k[STASH_BITS-1:0]));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (stash_clk[k])
    );

    always_ff @(posedge stash_clk[k]) begin
      slot <= stored[62:0];
    end

    always_ff @(posedge clk) begin
      if (wipe) begin
        used <= 1'b0;
      end else if (load) begin
        used <= 1'b1;
      end
    end

    assign stash[k] = {used, slot};
  end

  // Count the stash from its valid bits, a cycle behind
  logic [3:0] stash_count;

  always_comb begin
    stash_count = '0;
    for (int k = 0; k < STASH_ENTRIES; k++) begin
      stash_count = stash_count + 4'(stash[k].valid);
    end
  end

  always_ff @(posedge clk) begin
    if (wipe) begin
      stash_used <= '0;
    end else begin
      stash_used <= stash_count;
    end
  end

  assign idle = (state == IDLE);
  assign carried = carry;

endmodule
