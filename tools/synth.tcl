# Synthesis of one level

set level [lindex $argv 0]
set out_dir [lindex $argv 1]
set sources [lrange $argv 2 end]
if {$level ni {apus_probe apus_edm} || [llength $sources] == 0} {
  puts stderr "usage: gatesyn tools/synth.tcl apus_probe|apus_edm OUT_DIR SOURCES.."
  exit 2
}
file mkdir $out_dir
puts "synthesizing $level from [llength $sources] files into $out_dir"

set_thread_count 4

# Slow corner libraries, RVT first, flops and clock gates in RVT alone
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
# Memory macro's slow view, scaled from its typical view
read_liberty $::env(MACRO_LIB)

# Bar the cells that the layout cannot take
# DFFHQx4 has no scan twin, and the layout swaps only DFFHQN for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICGx*DC*}

# Read the sources
if {$level eq "apus_edm"} {
  # Take the partition's timing view where the layout has written one, else its ports alone
  if {[info exists ::env(PROBE_LIB)] && [file exists $::env(PROBE_LIB)]} {
    puts "partition timing from $::env(PROBE_LIB)"
    read_liberty $::env(PROBE_LIB)
    read_rtl -top apus_edm [lsearch -all -inline -not $sources */apus_probe.sv]
  } else {
    puts "partition as a black box without timing"
    read_rtl -top apus_edm -blackbox apus_probe $sources
  }
  set_design_rules -plain_box_pins
} else {
  read_rtl -top apus_probe $sources
  set_reset_inputs rst_n
}

# Keep every register as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constrain the functional mode
read_sdc -read_dir /opt/signoff flow/constraints/${level}_func.sdc

# Keep the instantiated clock gates, always-enabled ones included
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "[llength $gates] clock gates kept"

# Build
synthesize -stages $out_dir/stages
write_netlist $out_dir/$level.v
puts "netlist written to $out_dir/$level.v"

# Reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
report_self_check > $out_dir/self_check.txt

# Count cells, leaving buffers and ties out of the logic count
set cell_count 0
set logic_count 0
set macro_count 0
foreach cell [get_cells *] {
  incr cell_count
  if {[get_property $cell is_macro]} {
    incr macro_count
  }
  if {![get_property $cell is_buffer] && ![string match TIE* [get_property $cell ref_name]]} {
    incr logic_count
  }
}
set register_count [llength [all_registers -cells]]
set slack [worst_slack -max]

set summary [open $out_dir/summary.txt w]
puts $summary "level $level"
puts $summary "cells $cell_count"
puts $summary "logic_cells $logic_count"
puts $summary "registers $register_count"
puts $summary "macros $macro_count"
puts $summary "clock_gates [llength $gates]"
if {$slack > 1e20} {
  set slack_text none
} else {
  set slack_text [format %.1f $slack]
}
puts $summary "worst_slack_ps $slack_text"
close $summary
puts [format "%s: %d cells, %d logic cells, %d registers, worst slack %s ps" \
  $level $cell_count $logic_count $register_count $slack_text]
