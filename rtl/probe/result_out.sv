// Output queue and result register

module result_out
  import apus_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic                 in_pass,
  input  result_t              in_result,
  input  logic                 res_credit,

  output logic                 up_valid,
  output logic                 up_pass,
  output logic                 up_flow_clear,
  output logic [1:0]           up_status,
  output logic [REC_BITS-1:0]  up_rec,
  output logic [FIDX_BITS-1:0] up_fidx,
  output logic [FLOW_BITS-1:0] up_flow,
  output logic [SEQ_BITS-1:0]  up_seq,
  output logic [TYPE_BITS-1:0] up_type,

  output logic [2:0]           queue_count,
  output logic                 empty
);

  localparam int DEPTH = OUT_QUEUE_DEPTH;
  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int CREDIT_BITS = $clog2(RESULT_CREDITS + 1);

  // A result with its pass flag
  typedef struct packed {
    logic    pass;
    result_t result;
  } slot_t;

  slot_t               entry [DEPTH];
  logic [DEPTH-1:0]    entry_clk;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   count;
  logic [CREDIT_BITS-1:0] credits;

  logic    queued;
  logic    send;
  logic    push;
  logic    pop;
  slot_t   incoming;
  slot_t   send_slot;
  slot_t   up_slot;
  logic    up_clk;

  // Send the oldest result while a credit is left
  assign queued = (count != '0);
  assign send = (credits != '0) && (queued || in_valid);
  assign pop = send && queued;
  assign push = in_valid && !(send && !queued);
  assign incoming = '{pass: in_pass, result: in_result};
  assign send_slot = queued ? entry[read_ptr] : incoming;

  // Queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_ptr == PTR_BITS'(i))),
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
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_BITS + 1)'(push) - (PTR_BITS + 1)'(pop);
    end
  end

  // Count credits, with returned credits taken straight from the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(RESULT_CREDITS);
    end else begin
      credits <= credits + CREDIT_BITS'(res_credit) - CREDIT_BITS'(send);
    end
  end

  // Result register
  clock_gate u_up_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (up_clk)
  );

  always_ff @(posedge up_clk) begin
    up_slot <= send_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
    end else begin
      up_valid <= send;
    end
  end

  assign up_pass = up_slot.pass;
  assign up_flow_clear = up_slot.result.flow_clear;
  assign up_status = up_slot.result.status;
  assign up_rec = up_slot.result.rec;
  assign up_fidx = up_slot.result.fidx;
  assign up_flow = up_slot.result.flow;
  assign up_seq = up_slot.result.seq;
  assign up_type = up_slot.result.ftype;

  assign queue_count = 3'(count);
  assign empty = !queued;

endmodule
