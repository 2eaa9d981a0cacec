// Partition command queue

module cmd_queue
  import apus_pkg::*;
#(
  parameter int TAG_BITS = 31
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [2:0]           in_kind,
  input  logic [127:0]         in_data,
  input  logic [TYPE_BITS-1:0] in_type,
  input  logic [FLOW_BITS-1:0] in_flow,
  input  logic [SEQ_BITS-1:0]  in_seq,
  input  logic                 in_mark,

  input  logic                 advance,
  input  logic                 front_exit,

  output logic                 field_valid,
  output logic [127:0]         field_data,
  output logic [TYPE_BITS-1:0] field_type,
  output logic [TAG_BITS-1:0]  field_tag,

  output logic                 key_write,
  output logic                 policy_write,
  output logic [TYPE_BITS-1:0] config_index,
  output logic [31:0]          config_value,

  output logic                 cmd_credit,
  output logic                 queue_empty,
  output logic                 front_empty
);

  // Keep one entry in a head register, so that normalize is fed from flops rather than a read mux
  localparam int BEHIND = CMD_QUEUE_DEPTH - 1;
  localparam int PTR_BITS = $clog2(BEHIND);

  // A slot as queued, with the mark and without an insert's record fields
  typedef struct packed {
    logic                 mark;
    logic [2:0]           kind;
    logic [127:0]         data;
    logic [TYPE_BITS-1:0] ftype;
    logic [FLOW_BITS-1:0] flow;
    logic [SEQ_BITS-1:0]  seq;
  } slot_t;

  slot_t               entry [BEHIND];
  logic [BEHIND-1:0]   entry_clk;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   count;
  logic [3:0]          front_count;

  slot_t                   incoming;
  slot_t                   head;
  logic                    head_valid;
  logic                    head_clk;
  logic                    head_free;
  logic                    head_load;
  logic                    from_queue;
  logic                    to_queue;
  logic                    head_is_field;
  logic                    config_pop;
  logic                    pop;
  logic [1:0]              field_kind;

  assign incoming = '{mark: in_mark, kind: in_kind, data: in_data, ftype: in_type, flow: in_flow, seq: in_seq};

  // Route a new command to the head or behind it
  assign head_free = !head_valid || pop;
  assign from_queue = head_free && (count != '0);
  assign head_load = from_queue || (head_free && in_valid);
  assign to_queue = in_valid && !(head_free && (count == '0));

  // Entries behind the head
  for (genvar i = 0; i < BEHIND; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (to_queue && (write_ptr == PTR_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    slot_t stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= incoming;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (to_queue) begin
        write_ptr <= (write_ptr == PTR_BITS'(BEHIND - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (from_queue) begin
        read_ptr <= (read_ptr == PTR_BITS'(BEHIND - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + (PTR_BITS + 1)'(to_queue) - (PTR_BITS + 1)'(from_queue);
    end
  end

  // Head register
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= from_queue ? entry[read_ptr] : incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= (count != '0) || in_valid;
    end
  end

  // Hold a key or policy word at the head until normalize and hash are empty. Unknown kinds leave the same way.
  assign head_is_field = (head.kind == CMD_LOOKUP) || (head.kind == CMD_PASS) || (head.kind == CMD_FLOW_CLEAR)
    || (head.kind == CMD_MARK);
  assign field_valid = head_valid && head_is_field;
  assign config_pop = head_valid && !head_is_field && front_empty;
  assign pop = (field_valid && advance) || config_pop;

  assign key_write = config_pop && (head.kind == CMD_KEY);
  assign policy_write = config_pop && (head.kind == CMD_POLICY);
  assign config_index = head.ftype;
  assign config_value = head.data[31:0];

  // Pack the tag carried through normalize and hash
  // A marker slot travels as kind 3, which no other field command uses.
  assign field_kind = (head.kind == CMD_MARK) ? 2'd3 : head.kind[1:0];
  assign field_data = head.data;
  assign field_type = head.ftype;
  assign field_tag = {head.mark, field_kind, head.ftype, head.flow, head.seq};

  // Count fields inside normalize and hash
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_count <= '0;
    end else begin
      front_count <= front_count + 4'(field_valid && advance) - 4'(front_exit);
    end
  end

  assign front_empty = (front_count == '0);
  assign queue_empty = !head_valid;

  // Return one credit per command taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_credit <= 1'b0;
    end else begin
      cmd_credit <= pop;
    end
  end

endmodule
