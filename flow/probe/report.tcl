# Probe partition placement report

source [file dirname [info script]]/setup.tcl
open_stage 7_scan_stitch
source [file dirname [info script]]/scan.tcl

set report $layout_dir/report.txt
set out [open $report w]

# Time the placement at the slow corner
estimate_parasitics -placement
set wns [worst_slack -max]
set tns [total_negative_slack -max]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  > $layout_dir/setup_paths.txt
puts $out [format "setup wns %.1f ps, tns %.1f ps" [expr {min(0, $wns)}] $tns]
puts $out [format "worst setup slack %.1f ps" $wns]

# Time the kick loop and the front end on their own
# The kick loop runs from the bank outputs through displace back to the bank inputs.
set banks [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set bank_outputs [get_pins -of_objects $banks -filter "direction == output"]
set bank_inputs [get_pins -of_objects $banks -filter "direction == input"]
puts $out [format "kick loop worst setup slack %.1f ps" [kick_loop_slack]]
report_checks -path_delay max -from $bank_outputs -to $bank_inputs -fields {slew cap fanout} \
  >> $layout_dir/setup_paths.txt

set front_pins {}
foreach cell [all_registers -cells] {
  if {[regexp {^u_(cmd_queue|normalize|hash)\.} [get_full_name $cell]]} {
    lappend front_pins [get_pins -of_objects $cell -filter "name == D"]
  }
}
set front [find_timing_paths -to $front_pins -path_delay max]
puts $out [format "front end worst setup slack %.1f ps" [get_property [lindex $front 0] slack]]
report_checks -path_delay max -to $front_pins -fields {slew cap fanout} >> $layout_dir/setup_paths.txt

# Measure utilization as cells and macros over the die
set areas [cell_areas]
dict with areas {
  puts $out [format "die %.1f um2, cells %.1f um2, macros %.1f um2" $die $cells $macros]
  puts $out [format "utilization %.1f%%" [expr {100.0 * ($cells + $macros) / $die}]]
  puts $out [format "slvt %d of %d cells, %.1f%%" $slvt $count [expr {100.0 * $slvt / $count}]]
}
with_output_to_variable design_area {report_design_area}
puts $out "over the core: [string trim $design_area]"
lassign [tree_buffers scan_en] buffers levels
puts $out "scan_en tree: $buffers repeaters in $levels levels"

# Build the clock trees in this session alone, for the drop estimate
# With ideal clocks each clock gate drives its whole gated net and carries that power in
# one spot, which the tree spreads over its buffers.
clock_tree_synthesis
estimate_parasitics -placement

# Estimate the static drop at realistic activity
# Data nets toggle at 0.2 a cycle and the clocks at their own rate. The partition is fed
# at its M6 pins, which the top's M7 straps cross everywhere, so feeding on straps stands
# in for the top.
set_power_activity -global -activity 0.2
set_power_activity -input -activity 0.2
set_macro_power fakeram_256x128 0.006
set power [sta::design_power [sta::cmd_scene]]
set partition_power [expr {[lindex $power 3] - [lindex $power 19] + 4 * 0.006}]
puts $out [format "power %.1f mW with the banks at 6 mW each" [expr {1000 * $partition_power}]]
report_power > $layout_dir/power.txt
set supply 0.63
set clock_cells [clock_cells]
foreach net {VDD VSS} {
  with_output_to_variable drop {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $layout_dir/ir_$net.csv
  }
  puts $drop
  regexp {Worstcase IR drop: *([0-9.eE+-]+) *V} $drop -> volts
  set clock_volts [worst_drop $layout_dir/ir_$net.csv $clock_cells [expr {$net eq "VDD" ? $supply : 0.0}]]
  dict set clock_drop $net $clock_volts
  puts $out [format "ir drop %s %.2f mV, %.3f%%, at %d clock cells %.2f mV, %.3f%%" $net \
    [expr {1000 * $volts}] [expr {100 * $volts / $supply}] [llength $clock_cells] \
    [expr {1000 * $clock_volts}] [expr {100 * $clock_volts / $supply}]]
}

# Keep the figures that the top counts
set figures [open $layout_dir/figures.tcl w]
dict with areas {
  puts $figures "set probe_cell_area $cells"
  puts $figures "set probe_cell_count $count"
  puts $figures "set probe_slvt_count $slvt"
  puts $figures "set probe_power $partition_power"
}
puts $figures "set probe_clock_drop {$clock_drop}"
close $figures

close $out
puts [exec cat $report]
