# Hand-off timing of one mode and corner

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set result_file $::env(RESULT)
set sdc_file [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) :
  "$handoff_dir/$level/${level}_${mode}_$corner.sdc"}]

# Read the kit's libraries of the corner and the level's hand-off files
set_thread_count 4
source [file dirname [info script]]/kit_views.tcl
set lefs $kit_lefs
if {$level eq "apus_edm"} {
  read_liberty $handoff_dir/apus_probe/apus_probe_$corner.lib
  lappend lefs $handoff_dir/apus_probe/apus_probe.lef
}
foreach lef $lefs {
  read_lef $lef
}
read_verilog $handoff_dir/$level/$level.v
link_design $level
read_spef $handoff_dir/$level/${level}_$corner.spef

# Stop on a driven net without parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read the parasitic annotation report"
}
set missing {}
foreach line [split $annotation "\n"] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} {
    continue
  }
  # Outputs that drive nothing (the adders' unused carry pins) have no parasitics and need none.
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing [string trim $line]
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] driven nets without parasitics, such as [lrange $missing 0 4]"
}
puts "parasitics of $level at the $corner corner read, $unannotated drivers without a load left bare"

# Read the hand-off constraints and time them as sign-off does
read_sdc $sdc_file
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Report the worst setup and hold slack, overall and at the outputs
proc worst {paths} {
  set slacks [lmap path $paths { get_property $path slack }]
  if {[llength $slacks] == 0} {
    error "no path found"
  }
  return [tcl::mathfunc::min {*}$slacks]
}
set setup [worst_slack -max]
set hold [worst_slack -min]
set output_setup [worst [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1]]
set output_hold [worst [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 1]]
set result [format "%s %s %s setup %.4f hold %.4f output_setup %.4f output_hold %.4f" \
  $level $mode $corner $setup $hold $output_setup $output_hold]
set out [open $result_file w]
puts $out $result
close $out
puts $result
