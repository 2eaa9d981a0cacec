// Scan shift testbench of the partition netlist

`timescale 1ns/1ps

module probe_scan_tb;

  logic       clk;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift_check #(.CHAINS(4), .LEVEL("apus_probe")) check (.*);

  // Hold the functional inputs idle
  apus_probe dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .dn_valid       (1'b0),
    .dn_bist_start  (1'b0),
    .dn_clear_start (1'b0),
    .dn_res_credit  (1'b0),
    .dn_data        ('0),
    .dn_flow        ('0),
    .dn_kind        ('0),
    .dn_mark        (1'b0),
    .dn_seq         ('0),
    .dn_type        ('0),
    .dn_ins_valid   (1'b0),
    .dn_ins_fp      ('0),
    .dn_ins_b1      ('0),
    .dn_ins_rec     ('0),
    .dn_ins_fidx    ('0),
    .up_bist_busy   (),
    .up_clear_busy  (),
    .up_cmd_credit  (),
    .up_flow_clear  (),
    .up_idle        (),
    .up_ins_done    (),
    .up_ins_refused (),
    .up_valid       (),
    .up_pass        (),
    .up_bist_fail   (),
    .up_fidx        (),
    .up_flow        (),
    .up_rec         (),
    .up_seq         (),
    .up_stash_used  (),
    .up_status      (),
    .up_type        ()
  );

endmodule
