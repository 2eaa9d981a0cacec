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

# Stand each north pin's buffer under the pin's way down
# Over a partition that is the channel, over the spine the first row below the north macro.
# The pins over the partitions stand about 167 um above the channel, with no cell possible
# under the wire, so each output gets a strong buffer of its own there.
source [file dirname [info script]]/outline.tcl
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
set micron [$block getDbUnitsPerMicron]
set probe_boxes {}
set ram_low {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "apus_probe"} {
    lappend probe_boxes [$inst getBBox]
  } elseif {$master eq "fakeram_256x128"} {
    lappend ram_low [[$inst getBBox] yMin]
  }
}
set spine_left [tcl::mathfunc::max {*}[lmap box $probe_boxes {expr {[$box xMin] > 0 ? -1 : [$box xMax]}}]]
set spine_right [tcl::mathfunc::min {*}[lmap box $probe_boxes {expr {[$box xMin] > 0 ? [$box xMin] : 1e12}}]]
lassign [probe_size] probe_width probe_height
set channel_y [expr {round(($probe_height + [north_row_y $probe_height]) / 2 * $micron)}]
set head_y [expr {[tcl::mathfunc::max {*}$ram_low] - round(($probe_halo + 1.0) * $micron)}]
set moved 0
foreach bterm [$block getBTerms] {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set net [$bterm getNet]
  if {[$box yMax] != $die_top || $net eq "NULL" || [$bterm getName] eq "clk"} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {$x > $spine_left && $x < $spine_right ? $head_y : $channel_y}]
  if {[$bterm getIoType] eq "OUTPUT"} {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] -buffer_name north_out
    incr moved
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "$moved north pin buffers stood under their pins"
set output_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [string match north_out* [[[lindex [[$bterm getNet] getITerms] 0] getInst] getName]]} {
    lappend output_nets [[$bterm getNet] getName]
  }
}
set_dont_touch [get_nets $output_nets]
puts "[llength $output_nets] north output nets kept from repair"
detailed_placement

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
