// Bank scheduler at the head of the table path

module issue
  import apus_pkg::*;
#(
  parameter int TAG_BITS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic                   in_field_ok,
  input  logic [FP_BITS-1:0]     in_fp,
  input  logic [BUCKET_BITS-1:0] in_b1,
  input  logic [BUCKET_BITS-1:0] in_b2,
  input  logic [TAG_BITS-1:0]    in_tag,

  input  logic                   held_valid,
  input  logic                   mark_wait,
  input  logic                   engine_starved,
  input  logic                   maintenance,
  input  logic [2:0]             results_queued,
  input  logic [1:0]             results_in_flight,
  output logic                   advance,

  output logic                   read,
  output logic [BUCKET_BITS-1:0] b1,
  output logic [BUCKET_BITS-1:0] b2,
  output logic [FP_BITS-1:0]     fp,

  output logic                   result_go,
  output logic                   result_pass,
  output logic                   result_flow_clear,
  output logic                   result_field_ok,
  output logic [TYPE_BITS-1:0]   result_type,
  output logic [FLOW_BITS-1:0]   result_flow,
  output logic [SEQ_BITS-1:0]    result_seq,

  output logic                   insert_start,
  output logic                   empty
);

  localparam int PAYLOAD_BITS = FLOW_BITS + SEQ_BITS;

  logic                   valid;
  logic                   field_ok;
  logic [TAG_BITS-1:0]    tag;
  logic                   data_clk;

  logic                    mark;
  logic [1:0]              kind;
  logic [TYPE_BITS-1:0]    ftype;
  logic [PAYLOAD_BITS-1:0] payload;
  logic                    is_marker;
  logic [3:0]              results_held;
  logic                    room;
  logic                    mark_hold;
  logic                    open;
  logic                    go_result;
  logic                    go_marker;

  // Issue register
  clock_gate u_gate (
    .clk         (clk),
    .enable      (advance && in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    field_ok <= in_field_ok;
    fp <= in_fp;
    b1 <= in_b1;
    b2 <= in_b2;
    tag <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (advance) begin
      valid <= in_valid;
    end
  end

  // Unpack the tag
  assign mark = tag[TAG_BITS-1];
  assign kind = tag[TAG_BITS-2 -: 2];
  assign ftype = tag[PAYLOAD_BITS +: TYPE_BITS];
  assign payload = tag[PAYLOAD_BITS-1:0];
  assign is_marker = (kind == 2'd3);

  // Hold a result while the output queue might not take it
  assign results_held = 4'(results_queued) + 4'(results_in_flight);
  assign room = (results_held < 4'(OUT_QUEUE_DEPTH));

  // Hold a marked slot on a full stash until the engine's first decision
  // The held entry may still be refused then, and no lookup may see it before that.
  assign mark_hold = mark && mark_wait;

  // Give way to the engine while it is starved, and to BIST and clears
  assign open = !engine_starved && !maintenance && !mark_hold;
  assign go_result = valid && !is_marker && room && open;
  assign go_marker = valid && is_marker && open;

  // Advance depends on registers only, since it gates every stage ahead
  assign advance = !valid || go_result || go_marker;

  // Read both buckets for a lookup or a hash pass
  assign read = go_result && field_ok && (kind != CMD_FLOW_CLEAR[1:0]);

  assign result_go = go_result;
  assign result_pass = (kind == CMD_PASS[1:0]);
  assign result_flow_clear = (kind == CMD_FLOW_CLEAR[1:0]);
  assign result_field_ok = field_ok;
  assign result_type = ftype;
  assign result_flow = payload[SEQ_BITS +: FLOW_BITS];
  assign result_seq = payload[SEQ_BITS-1:0];

  // Start the engine on the held entry when the marked slot sits here
  // The engine loads at the edge this slot leaves at the earliest, so every slot before it
  // misses the entry and this slot and every later one see it, however long the slot waits.
  assign insert_start = valid && mark && held_valid;

  assign empty = !valid;

endmodule
