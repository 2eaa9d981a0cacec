// Result without a credit

`timescale 1ns/1ps

module credit_fault_tb;

  apus_edm_tb bench ();

  // Hold partition 0's result valid for 16 cycles once traffic runs, so that
  // its reorder queue is sent more results than it has entries
  initial begin
    wait (bench.traffic != 0);
    repeat (200) @(posedge bench.clk);
    #0.2;
    $display("credit fault: up_valid of u_probe0 forced high at %0.1f ns", $realtime);
    force bench.dut.u_probe0.up_valid = 1'b1;
    repeat (16) @(posedge bench.clk);
    #0.2;
    release bench.dut.u_probe0.up_valid;
    $display("credit fault: up_valid of u_probe0 released at %0.1f ns", $realtime);
  end

endmodule
