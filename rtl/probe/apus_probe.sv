// Probe partition

module apus_probe
  import apus_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]           scan_out,

  // Command stream from the top
  input  logic                 dn_valid,
  input  logic [2:0]           dn_kind,
  input  logic [127:0]         dn_data,
  input  logic [TYPE_BITS-1:0] dn_type,
  input  logic [FLOW_BITS-1:0] dn_flow,
  input  logic [SEQ_BITS-1:0]  dn_seq,
  input  logic                 dn_mark,
  input  logic                 dn_res_credit,
  input  logic                 dn_bist_start,
  input  logic                 dn_clear_start,

  // Broadcast insert
  input  logic                   dn_ins_valid,
  input  logic [FP_BITS-1:0]     dn_ins_fp,
  input  logic [BUCKET_BITS-1:0] dn_ins_b1,
  input  logic [REC_BITS-1:0]    dn_ins_rec,
  input  logic [FIDX_BITS-1:0]   dn_ins_fidx,

  // Results and status to the top
  output logic                 up_cmd_credit,
  output logic                 up_valid,
  output logic                 up_pass,
  output logic                 up_flow_clear,
  output logic [1:0]           up_status,
  output logic [REC_BITS-1:0]  up_rec,
  output logic [FIDX_BITS-1:0] up_fidx,
  output logic [FLOW_BITS-1:0] up_flow,
  output logic [SEQ_BITS-1:0]  up_seq,
  output logic [TYPE_BITS-1:0] up_type,
  output logic                 up_idle,
  output logic                 up_ins_done,
  output logic                 up_ins_refused,
  output logic [3:0]           up_stash_used,
  output logic                 up_bist_busy,
  output logic [3:0]           up_bist_fail,
  output logic                 up_clear_busy
);

  // Register the reset at the partition edge
  // The top's reset register drives four partitions across the die, so the tree
  // inside each one starts from a register of its own.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Tag carries the mark, the field kind, type, flow and seq
  localparam int TAG_BITS = 1 + 2 + TYPE_BITS + FLOW_BITS + SEQ_BITS;
  localparam int BANKS = 4;

  // Command queue and configuration
  logic                 advance;
  logic                 front_exit;
  logic                 field_valid;
  logic [127:0]         field_data;
  logic [TYPE_BITS-1:0] field_type;
  logic [TAG_BITS-1:0]  field_tag;
  logic                 key_write;
  logic                 policy_write;
  logic [TYPE_BITS-1:0] config_index;
  logic [31:0]          config_value;
  logic                 queue_empty;
  logic                 front_empty;
  logic [31:0]          policy;
  logic [127:0]         key;

  cmd_queue #(
    .TAG_BITS (TAG_BITS)
  ) u_cmd_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .in_valid     (dn_valid),
    .in_kind      (dn_kind),
    .in_data      (dn_data),
    .in_type      (dn_type),
    .in_flow      (dn_flow),
    .in_seq       (dn_seq),
    .in_mark      (dn_mark),
    .advance      (advance),
    .front_exit   (front_exit),
    .field_valid  (field_valid),
    .field_data   (field_data),
    .field_type   (field_type),
    .field_tag    (field_tag),
    .key_write    (key_write),
    .policy_write (policy_write),
    .config_index (config_index),
    .config_value (config_value),
    .cmd_credit   (up_cmd_credit),
    .queue_empty  (queue_empty),
    .front_empty  (front_empty)
  );

  probe_cfg u_cfg (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .key_write    (key_write),
    .policy_write (policy_write),
    .write_index  (config_index),
    .write_value  (config_value),
    .policy_index (field_type),
    .policy       (policy),
    .key          (key)
  );

  // Normalize and hash
  logic                        norm_valid;
  logic [127:0]                norm_field;
  logic [4:0]                  norm_length;
  logic [TYPE_BITS-1:0]        norm_type;
  logic [CHECK_STATE_BITS-1:0] norm_check;
  logic [TAG_BITS-1:0]         norm_tag;
  logic                        hash_valid;
  logic                        hash_field_ok;
  logic [FP_BITS-1:0]          hash_fp;
  logic [BUCKET_BITS-1:0]      hash_b1;
  logic [BUCKET_BITS-1:0]      hash_b2;
  logic [TAG_BITS-1:0]         hash_tag;

  normalize #(
    .TAG_BITS (TAG_BITS)
  ) u_normalize (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .advance    (advance),
    .in_valid   (field_valid),
    .in_data    (field_data),
    .in_type    (field_type),
    .in_policy  (policy),
    .in_tag     (field_tag),
    .out_valid  (norm_valid),
    .out_field  (norm_field),
    .out_length (norm_length),
    .out_type   (norm_type),
    .out_check  (norm_check),
    .out_tag    (norm_tag)
  );

  hash #(
    .TAG_BITS (TAG_BITS)
  ) u_hash (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .in_valid     (norm_valid),
    .in_field     (norm_field),
    .in_length    (norm_length),
    .in_type      (norm_type),
    .in_check     (norm_check),
    .in_tag       (norm_tag),
    .key          (key),
    .out_valid    (hash_valid),
    .out_field_ok (hash_field_ok),
    .out_fp       (hash_fp),
    .out_b1       (hash_b1),
    .out_b2       (hash_b2),
    .out_tag      (hash_tag)
  );

  assign front_exit = hash_valid && advance;

  // Issue
  logic                   engine_idle;
  logic                   engine_starved;
  logic                   held_valid;
  logic                   mark_wait;
  logic                   maintenance;
  logic [2:0]             results_queued;
  logic [1:0]             results_in_flight;
  logic                   read;
  logic [BUCKET_BITS-1:0] issue_b1;
  logic [BUCKET_BITS-1:0] issue_b2;
  logic [FP_BITS-1:0]     issue_fp;
  logic                   result_go;
  logic                   result_pass;
  logic                   result_flow_clear;
  logic                   result_field_ok;
  logic [TYPE_BITS-1:0]   result_type;
  logic [FLOW_BITS-1:0]   result_flow;
  logic [SEQ_BITS-1:0]    result_seq;
  logic                   insert_start;
  logic                   issue_empty;

  issue #(
    .TAG_BITS (TAG_BITS)
  ) u_issue (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .in_valid          (hash_valid),
    .in_field_ok       (hash_field_ok),
    .in_fp             (hash_fp),
    .in_b1             (hash_b1),
    .in_b2             (hash_b2),
    .in_tag            (hash_tag),
    .held_valid        (held_valid),
    .mark_wait         (mark_wait),
    .engine_starved    (engine_starved),
    .maintenance       (maintenance),
    .results_queued    (results_queued),
    .results_in_flight (results_in_flight),
    .advance           (advance),
    .read              (read),
    .b1                (issue_b1),
    .b2                (issue_b2),
    .fp                (issue_fp),
    .result_go         (result_go),
    .result_pass       (result_pass),
    .result_flow_clear (result_flow_clear),
    .result_field_ok   (result_field_ok),
    .result_type       (result_type),
    .result_flow       (result_flow),
    .result_seq        (result_seq),
    .insert_start      (insert_start),
    .empty             (issue_empty)
  );

  // Banks
  logic                            test_select;
  logic                            test_ce;
  logic                            test_we;
  logic [7:0]                      test_addr;
  logic [127:0]                    test_wdata;
  logic [BANKS-1:0]                ram_ce;
  logic [BANKS-1:0]                ram_we;
  logic [BANKS-1:0][7:0]           ram_addr;
  logic [BANKS-1:0][127:0]         ram_wdata;
  logic [BANKS-1:0][127:0]         rdata;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_256x128 u_bank (
      .clk         (clk),
      .test_select (test_select),
      .ce          (ram_ce[b]),
      .we          (ram_we[b]),
      .addr        (ram_addr[b]),
      .wdata       (ram_wdata[b]),
      .test_ce     (test_ce),
      .test_we     (test_we),
      .test_addr   (test_addr),
      .test_wdata  (test_wdata),
      .rdata       (rdata[b])
    );
  end

  // Displacement engine, write buffer and stash
  entry_t                     carried;
  entry_t [STASH_ENTRIES-1:0] stash;
  logic                       buffer_dirty;
  logic [BANKS-1:0][127:0]    buffer_data;
  logic [BANKS-1:0]           buffer_take;

  displace u_displace (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .clear          (maintenance),
    .ins_valid      (dn_ins_valid),
    .ins_fp         (dn_ins_fp),
    .ins_b1         (dn_ins_b1),
    .ins_rec        (dn_ins_rec),
    .ins_fidx       (dn_ins_fidx),
    .start          (insert_start),
    .held_valid     (held_valid),
    .mark_wait      (mark_wait),
    .read           (read),
    .read_b1      (issue_b1),
    .read_b2      (issue_b2),
    .rdata        (rdata),
    .ram_ce       (ram_ce),
    .ram_we       (ram_we),
    .ram_addr     (ram_addr),
    .ram_wdata    (ram_wdata),
    .idle           (engine_idle),
    .starved        (engine_starved),
    .buffer_dirty   (buffer_dirty),
    .buffer_data    (buffer_data),
    .buffer_take    (buffer_take),
    .carried        (carried),
    .stash          (stash),
    .done           (up_ins_done),
    .refused      (up_ins_refused),
    .stash_used   (up_stash_used)
  );

  // Lookup compare
  logic    compare_valid;
  logic    compare_pass;
  result_t compare_result;

  compare u_compare (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .go             (result_go),
    .pass           (result_pass),
    .flow_clear     (result_flow_clear),
    .field_ok       (result_field_ok),
    .fp             (issue_fp),
    .b1             (issue_b1),
    .b2_bank        (issue_b2[9:8]),
    .ftype          (result_type),
    .flow           (result_flow),
    .seq            (result_seq),
    .carried        (carried),
    .stash          (stash),
    .buffer_take    (buffer_take),
    .buffer_data    (buffer_data),
    .rdata          (rdata),
    .out_valid      (compare_valid),
    .out_pass       (compare_pass),
    .out_result     (compare_result),
    .in_flight      (results_in_flight)
  );

  // Results
  logic results_empty;

  result_out u_result_out (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .in_valid      (compare_valid),
    .in_pass       (compare_pass),
    .in_result     (compare_result),
    .res_credit    (dn_res_credit),
    .up_valid      (up_valid),
    .up_pass       (up_pass),
    .up_flow_clear (up_flow_clear),
    .up_status     (up_status),
    .up_rec        (up_rec),
    .up_fidx       (up_fidx),
    .up_flow       (up_flow),
    .up_seq        (up_seq),
    .up_type       (up_type),
    .queue_count   (results_queued),
    .empty         (results_empty)
  );

  // Memory BIST and clear
  mbist_probe u_mbist (
    .clk         (clk),
    .rst_n       (reset_n),
    .bist_start  (dn_bist_start),
    .clear_start (dn_clear_start),
    .rdata       (rdata),
    .test_select (test_select),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .active      (maintenance),
    .bist_busy   (up_bist_busy),
    .clear_busy  (up_clear_busy),
    .fail        (up_bist_fail)
  );

  // Idle when nothing is held anywhere, the write buffer included
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      up_idle <= 1'b0;
    end else begin
      up_idle <= !dn_valid && !dn_bist_start && !dn_clear_start && !dn_ins_valid
        && queue_empty && front_empty && issue_empty && (results_in_flight == 2'd0)
        && results_empty && engine_idle && !held_valid && !buffer_dirty
        && !maintenance && !up_bist_busy && !up_clear_busy;
    end
  end

  assign scan_out = '0;

endmodule
