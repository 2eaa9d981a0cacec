# Top global placement

source [file dirname [info script]]/setup.tcl
open_stage 4_scan_swap
source [file dirname [info script]]/../probe/scan.tcl

# Place for timing and routes
# Leave scan_en unbuffered and untimed while placing, since its tree is built by location
# below and its unbuffered delay would swamp the timing weights.
set_dont_touch [get_nets scan_en]
set_false_path -from [get_ports scan_en]

# Hold the east channel to 40% of logic while placing
# Everything placed there reaches the spine through the channel's mouth, which has about 540
# horizontal tracks. The egress lanes under the policy-engine descents, dispatch slots and
# reorder queues filled half the channel and crossed the mouth with 559 nets (run T26). Closed
# outright, the channel's logic overfilled the spine (run T25). The blockage is removed after
# placing, because detailed placement takes a partial blockage as closed and emptied the
# channel, the descents' buffers included (run T27).
source [file dirname [info script]]/outline.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
lassign [probe_size] probe_width probe_height
set die [$block getDieArea]
set east_blockage [odb::dbBlockage_create $block [expr {[$die xMax] - round($probe_width * $micron)}] \
  [expr {round($probe_height * $micron)}] [$die xMax] [expr {round([north_row_y $probe_height] * $micron)}]]
$east_blockage setMaxDensity 40

with_output_to_variable log {
  global_placement -timing_driven -routability_driven -density 0.62
}
odb::dbBlockage_destroy $east_blockage
puts -nonewline $log
set overflow [lindex [regexp -all -inline -line {overflow:? *([0-9.]+)} $log] end]
puts "global placement overflow $overflow"

# Build the scan enable tree among the placed flops
unset_dont_touch [get_nets scan_en]
unset_path_exceptions -from [get_ports scan_en]
# Drive the partitions' scan_en pins from the port, not from the bottom of the flops' tree
# Hung among the flops they sat nine buffers deep and missed the partitions' 450 ps budget by
# 30 ps. The repair after placement buffers the long net to them.
set enable_net [$block findNet scan_en]
set partition_pins {}
foreach iterm [$enable_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "apus_probe"} {
    lappend partition_pins $iterm
    $iterm disconnect
  }
}
buffer_tree scan_en 16 BUFx6f_ASAP7_75t_R
foreach iterm $partition_pins {
  $iterm connect $enable_net
}
puts "[llength $partition_pins] partition scan_en pins on the scan_en port net"
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

check_supply_pins
save_stage 5_global_place
