// Dump of the virus window

`timescale 1ns/1ps

module virus_dump;
  string path;

  // Dump the nets of the top and its partitions while the bench counts the window
  initial begin
    if (!$value$plusargs("virus_dump=%s", path)) path = "virus.vcd";
    wait (macro_activity_pkg::counting);
    $display("virus_dump: dumping to %s from %0.1f ns", path, $realtime);
    $dumpfile(path);
    $dumpvars(1, apus_edm_tb.dut);
    $dumpvars(1, apus_edm_tb.dut.u_probe0);
    $dumpvars(1, apus_edm_tb.dut.u_probe1);
    $dumpvars(1, apus_edm_tb.dut.u_probe2);
    $dumpvars(1, apus_edm_tb.dut.u_probe3);
    wait (!macro_activity_pkg::counting);
    $dumpoff;
    $dumpflush;
    $display("virus_dump: stopped at %0.1f ns", $realtime);
  end
endmodule
