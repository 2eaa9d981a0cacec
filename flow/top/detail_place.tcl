# Top detailed placement

source [file dirname [info script]]/setup.tcl
open_stage 5_global_place

# Buffer the inputs, and keep later repairs off their nets
# Hold and setup repair otherwise hang loads straight on an input port (run T18). Outputs
# keep the repair's own last buffer, since a forced one costs a stage on their budget (run
# T19). The scan inputs stay free, because the chains are stitched onto them later.
buffer_ports -inputs -buffer_cell BUFx4f_ASAP7_75t_R
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] eq "SIGNAL"
      && [$bterm getName] ni {clk clk_rp} && ![string match scan_in* [$bterm getName]]} {
    lappend port_nets [$net getName]
  }
}
set_dont_touch [get_nets $port_nets]
puts "[llength $port_nets] input nets kept from repair"

# Repair slew and load, then setup
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

global_connect
check_supply_pins
save_stage 6_detail_place
