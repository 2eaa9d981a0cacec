// Scan shift testbench of the top netlist

`timescale 1ns/1ps

module edm_scan_tb;

  logic        clk;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  scan_shift_check #(.CHAINS(16), .LEVEL("apus_edm")) check (.*);

  // Run both clocks on the same edges and hold the functional inputs idle
  apus_edm dut (
    .clk       (clk),
    .clk_rp    (clk),
    .rst_n     (1'b1),
    .rst_rp_n  (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .ex_valid  ('0),
    .ex_data   ('0),
    .ex_type   ('0),
    .ex_flow   ('0),
    .ex_seq    ('0),
    .ex_ready  (),
    .pe_ready  (1'b1),
    .pe_valid  (),
    .pe_flow   (),
    .pe_seq    (),
    .pe_type   (),
    .pe_status (),
    .pe_rec    (),
    .pe_fidx   (),
    .pe_match  (),
    .pe_fmap   (),
    .rp_req    (1'b0),
    .rp_we     (1'b0),
    .rp_addr   ('0),
    .rp_wdata  ('0),
    .rp_ack    (),
    .rp_rdata  ()
  );

endmodule
