// Partition harness with bank monitor

`timescale 1ns / 1ps

module probe_table_harness
  import apus_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  int                     credit_delay_max,

  input  logic                   dn_valid,
  input  logic [2:0]             dn_kind,
  input  logic [127:0]           dn_data,
  input  logic [TYPE_BITS-1:0]   dn_type,
  input  logic [FLOW_BITS-1:0]   dn_flow,
  input  logic [SEQ_BITS-1:0]    dn_seq,
  input  logic                   dn_mark,
  input  logic                   dn_ins_valid,
  input  logic [FP_BITS-1:0]     dn_ins_fp,
  input  logic [BUCKET_BITS-1:0] dn_ins_b1,
  input  logic [REC_BITS-1:0]    dn_ins_rec,
  input  logic [FIDX_BITS-1:0]   dn_ins_fidx,
  input  logic                   dn_bist_start,
  input  logic                   dn_clear_start,

  output logic                   up_cmd_credit,
  output logic                   up_valid,
  output logic                   up_pass,
  output logic                   up_flow_clear,
  output logic [1:0]             up_status,
  output logic [REC_BITS-1:0]    up_rec,
  output logic [FIDX_BITS-1:0]   up_fidx,
  output logic [FLOW_BITS-1:0]   up_flow,
  output logic [SEQ_BITS-1:0]    up_seq,
  output logic [TYPE_BITS-1:0]   up_type,
  output logic                   up_idle,
  output logic                   up_ins_done,
  output logic                   up_ins_refused,
  output logic [3:0]             up_stash_used,
  output logic                   up_bist_busy,
  output logic [3:0]             up_bist_fail,
  output logic                   up_clear_busy,

  output logic [3:0]             bank_read,
  output logic [3:0]             bank_write,
  output logic                   engine_read,
  output int                     credits_out,
  output int                     credit_faults
);

  logic       dn_res_credit = 1'b0;
  logic [3:0] scan_out;

  apus_probe u_probe (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .dn_valid       (dn_valid),
    .dn_kind        (dn_kind),
    .dn_data        (dn_data),
    .dn_type        (dn_type),
    .dn_flow        (dn_flow),
    .dn_seq         (dn_seq),
    .dn_mark        (dn_mark),
    .dn_ins_valid   (dn_ins_valid),
    .dn_ins_fp      (dn_ins_fp),
    .dn_ins_b1      (dn_ins_b1),
    .dn_ins_rec     (dn_ins_rec),
    .dn_ins_fidx    (dn_ins_fidx),
    .dn_res_credit  (dn_res_credit),
    .dn_bist_start  (dn_bist_start),
    .dn_clear_start (dn_clear_start),
    .up_cmd_credit  (up_cmd_credit),
    .up_valid       (up_valid),
    .up_pass        (up_pass),
    .up_flow_clear  (up_flow_clear),
    .up_status      (up_status),
    .up_rec         (up_rec),
    .up_fidx        (up_fidx),
    .up_flow        (up_flow),
    .up_seq         (up_seq),
    .up_type        (up_type),
    .up_idle        (up_idle),
    .up_ins_done    (up_ins_done),
    .up_ins_refused (up_ins_refused),
    .up_stash_used  (up_stash_used),
    .up_bist_busy   (up_bist_busy),
    .up_bist_fail   (up_bist_fail),
    .up_clear_busy  (up_clear_busy)
  );

  // Return result credits
  int cycle = 0;
  int credit_due [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && up_valid) begin
      credit_due.push_back(cycle + 2 + $urandom_range(0, credit_delay_max));
    end
    if (!rst_n) begin
      credit_due.delete();
    end
  end

  always @(negedge clk) begin
    dn_res_credit <= 1'b0;
    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      dn_res_credit <= 1'b1;
    end
  end

  assign credits_out = credit_due.size();

  // Count results beyond the credits
  // A credit in the same edge may already have been spent, so it counts as returned.
  int results_sent = 0;
  int credits_returned = 0;
  int fault_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      results_sent = 0;
      credits_returned = 0;
    end else begin
      results_sent += int'(up_valid);
      credits_returned += int'(dn_res_credit);
      if (results_sent - credits_returned > RESULT_CREDITS) begin
        fault_count++;
        credits_returned = results_sent - RESULT_CREDITS;
      end
    end
  end

  assign credit_faults = fault_count;

  // Watch the bank macro pins
  // A lookup or pass reads two banks and an engine step one, so an odd count of read banks means an
  // engine read.
  logic [3:0] ram_ce;
  logic [3:0] ram_we;

  assign ram_ce[0] = u_probe.g_bank[0].u_bank.u_ram.ce_in;
  assign ram_ce[1] = u_probe.g_bank[1].u_bank.u_ram.ce_in;
  assign ram_ce[2] = u_probe.g_bank[2].u_bank.u_ram.ce_in;
  assign ram_ce[3] = u_probe.g_bank[3].u_bank.u_ram.ce_in;
  assign ram_we[0] = u_probe.g_bank[0].u_bank.u_ram.we_in;
  assign ram_we[1] = u_probe.g_bank[1].u_bank.u_ram.we_in;
  assign ram_we[2] = u_probe.g_bank[2].u_bank.u_ram.we_in;
  assign ram_we[3] = u_probe.g_bank[3].u_bank.u_ram.we_in;

  logic       test_select;

  assign test_select = u_probe.g_bank[0].u_bank.test_select;
  assign bank_read = test_select ? 4'd0 : ram_ce & ~ram_we;
  assign bank_write = test_select ? 4'd0 : ram_ce & ram_we;
  assign engine_read = ^bank_read;

endmodule
