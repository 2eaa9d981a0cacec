# Flat timing across the hierarchy

set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir $::env(OUT_DIR)
set skew_limit 100.0
file mkdir $out_dir

# Read one corner's libraries and both levels' routed netlists
set ::env(LAYOUT_DIR) $out_dir
source [file dirname [info script]]/../flow/probe/setup.tcl
read_verilog $::env(PROBE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design apus_edm

# Annotate the top's wires, then each partition copy's by its path
read_spef $::env(TOP_SPEF)
set copies [get_cells -filter "ref_name == apus_probe"]
if {[llength $copies] != 4} {
  error "expected 4 partition copies in the top netlist, found [llength $copies]"
}
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(PROBE_SPEF)
}
# Stop on a driven net without parasitics
# Outputs that drive nothing (the adders' unused carry pins) are listed too and left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] driven nets without parasitics, such as [lrange $missing 0 4]"
}
puts "every driven net has parasitics"


# Read the mode's constraints behind the built trees
set ::clock_tree_built 1
read_sdc flow/constraints/apus_edm_$mode.sdc
set_propagated_clock [all_clocks]

# Read a test's extra constraints, used only to show that the check fails
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  puts "extra constraints from $::env(EXTRA_SDC)"
  read_sdc $::env(EXTRA_SDC)
}

# Time setup and hold
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
report_checks -path_delay max -group_path_count 3 > $out_dir/setup_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 3 > $out_dir/hold_${mode}_$corner.txt

# Gather the clock latency of every register by level
# Clock gates and macros are no sinks of the trees and are left out.
set latency {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    continue
  }
  set name [get_full_name $pin]
  set level top
  if {[regexp {^(u_probe[0-9]+)/} $name -> copy]} {
    set level $copy
  }
  dict lappend latency $level $arrival
}

# Report the spread of latency across both levels against the limit
set report [open $out_dir/skew_${mode}_$corner.txt w]
set everything {}
dict for {level values} $latency {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-9s %5d registers, latency %.1f to %.1f ps, mean %.1f ps" \
    $level [llength $values] $low $high $mean]
  lappend everything {*}$values
}
set skew [expr {[tcl::mathfunc::max {*}$everything] - [tcl::mathfunc::min {*}$everything]}]
puts $report [format "%s %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, skew %.1f ps (limit %.0f)" \
  $mode $corner $setup $tns $hold $skew $skew_limit]
close $report
puts [exec cat $out_dir/skew_${mode}_$corner.txt]

# Fail on negative slack, on a slack that is no number, and on skew over the limit
set failures {}
foreach {name value} [list "setup slack" $setup "hold slack" $hold] {
  if {![string is double -strict $value]} {
    lappend failures "$name is not a number ($value)"
  } elseif {$value < 0.0} {
    lappend failures [format "%s %.1f ps is negative" $name $value]
  }
}
if {$skew > $skew_limit} {
  lappend failures [format "clock skew across the hierarchy %.1f ps exceeds %.0f ps" $skew $skew_limit]
}
if {[llength $failures] > 0} {
  error "flat timing $mode $corner fails: [join $failures {, }]"
}
puts "flat timing $mode $corner passes"

