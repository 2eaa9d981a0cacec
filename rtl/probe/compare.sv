// Lookup compare

module compare
  import apus_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          go,
  input  logic                          pass,
  input  logic                          flow_clear,
  input  logic                          field_ok,
  input  logic [FP_BITS-1:0]            fp,
  input  logic [BUCKET_BITS-1:0]        b1,
  input  logic [1:0]                    b2_bank,
  input  logic [TYPE_BITS-1:0]          ftype,
  input  logic [FLOW_BITS-1:0]          flow,
  input  logic [SEQ_BITS-1:0]           seq,

  input  entry_t                        carried,
  input  entry_t [STASH_ENTRIES-1:0]    stash,
  input  logic [3:0]                    buffer_take,
  input  logic [3:0][127:0]             buffer_data,
  input  logic [3:0][127:0]             rdata,

  output logic                          out_valid,
  output logic                          out_pass,
  output result_t                       out_result,
  output logic [1:0]                    in_flight
);

  // Bank stage, loaded at the read edge
  logic                   bank_valid;
  logic                   bank_pass;
  logic                   bank_flow_clear;
  logic                   bank_field_ok;
  logic [FP_BITS-1:0]     bank_fp;
  logic [BUCKET_BITS-1:0] bank_b1;
  logic [1:0]             bank_b2;
  logic [3:0]             bank_take;
  logic [TYPE_BITS-1:0]   bank_type;
  logic [FLOW_BITS-1:0]   bank_flow;
  logic [SEQ_BITS-1:0]    bank_seq;
  logic                   bank_clk;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (go),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_pass <= pass;
    bank_flow_clear <= flow_clear;
    bank_field_ok <= field_ok;
    bank_fp <= fp;
    bank_b1 <= b1;
    bank_b2 <= b2_bank;
    bank_take <= buffer_take;
    bank_type <= ftype;
    bank_flow <= flow;
    bank_seq <= seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= go;
    end
  end

  // Take a bucket's row from the write buffer where the buffer holds it, since the bank row is then stale
  // The select is registered at the read edge, from the buffer as it is after that edge.
  logic [3:0][127:0] row;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      row[b] = bank_take[b] ? buffer_data[b] : rdata[b];
    end
  end

  // Match every slot of every bank, then pick the two buckets
  logic [3:0][1:0] slot_match;
  logic [1:0]      b1_match;
  logic [1:0]      b2_match;
  entry_t [1:0]    b1_entry;
  entry_t [1:0]    b2_entry;
  logic            lookup;

  assign lookup = !bank_flow_clear && !bank_pass && bank_field_ok;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 2; s++) begin
        slot_match[b][s] = row[b][64*s+63] && (row[b][64*s +: FP_BITS] == bank_fp);
      end
    end
    b1_match = slot_match[bank_b1[9:8]];
    b2_match = slot_match[bank_b2];
    b1_entry = row[bank_b1[9:8]];
    b2_entry = row[bank_b2];
  end

  // Compare the carried entry and the stash as they are after the read edge
  logic                     carried_match;
  logic [STASH_ENTRIES-1:0] stash_match;

  always_comb begin
    carried_match = carried.valid && (carried.fp == bank_fp);
    for (int k = 0; k < STASH_ENTRIES; k++) begin
      stash_match[k] = stash[k].valid && (stash[k].fp == bank_fp);
    end
  end

  // Merge by priority: carried entry, b1, b2, stash
  logic                 hit;
  logic [REC_BITS-1:0]  found_rec;
  logic [FIDX_BITS-1:0] found_fidx;

  always_comb begin
    hit = 1'b1;
    found_rec = '0;
    found_fidx = '0;
    if (carried_match) begin
      found_rec = carried.rec;
      found_fidx = carried.fidx;
    end else if (b1_match[0]) begin
      found_rec = b1_entry[0].rec;
      found_fidx = b1_entry[0].fidx;
    end else if (b1_match[1]) begin
      found_rec = b1_entry[1].rec;
      found_fidx = b1_entry[1].fidx;
    end else if (b2_match[0]) begin
      found_rec = b2_entry[0].rec;
      found_fidx = b2_entry[0].fidx;
    end else if (b2_match[1]) begin
      found_rec = b2_entry[1].rec;
      found_fidx = b2_entry[1].fidx;
    end else begin
      hit = 1'b0;
      for (int k = STASH_ENTRIES - 1; k >= 0; k--) begin
        if (stash_match[k]) begin
          hit = 1'b1;
          found_rec = stash[k].rec;
          found_fidx = stash[k].fidx;
        end
      end
    end
  end

  // Compare register
  result_t result;
  logic    compare_clk;

  always_comb begin
    result.flow_clear = bank_flow_clear;
    result.status = STATUS_INVALID;
    result.rec = '0;
    result.fidx = '0;
    if (lookup) begin
      result.status = hit ? STATUS_HIT : STATUS_MISS;
      if (hit) begin
        result.rec = found_rec;
        result.fidx = found_fidx;
      end
    end
    result.flow = bank_flow;
    result.seq = bank_seq;
    result.ftype = bank_type;

    // Return a pass's fingerprint and first bucket in the record fields
    if (bank_pass) begin
      result.status = bank_field_ok ? STATUS_MISS : STATUS_INVALID;
      result.ftype = bank_fp[39:36];
      result.seq = bank_fp[35:20];
      result.rec = bank_fp[19:0];
      result.fidx = {2'b00, bank_b1[9]};
      result.flow = bank_b1[8:0];
    end
  end

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (bank_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    out_result <= result;
    out_pass <= bank_pass;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= bank_valid;
    end
  end

  assign in_flight = 2'(bank_valid) + 2'(out_valid);

endmodule
