# Partition clock delays

# Drive each bank's clock from a BUFx12f
# The banks hang on the parent of their nearest leaf through a BUFx6f, whose 25 fF load gave
# a 73 ps slew and clocked the banks at 289 to 300 ps, routed, against 275 to 278 ps for the
# compare's result registers. With the slow view of the macro (read 364 ps) those registers
# missed setup by 16.7 ps (run P18). The top drives its flow-table macros the same way.
set strong_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
foreach iterm [macro_clock_pins fakeram_256x128] {
  set buffer [[lindex [lsearch -all -inline -not [[$iterm getNet] getITerms] $iterm] 0] getInst]
  if {![string match clock_macro_buffer* [$buffer getName]]} {
    error "[[$iterm getInst] getName]/clk is not driven by its macro clock buffer"
  }
  $buffer swapMaster $strong_master
}
detailed_placement

# Delay the clock of the registers that take the banks' read data, up to the latest register
# Delayed past the latest register, as in run P21, they raised the latest clock path of the
# partition's timing view by 52 ps, and the top then clocked the partitions 83 ps ahead of its
# own registers (flat skew 133.8 ps). The tree's estimate puts the banks 17 ps earlier than
# routing does (P18: 283 against 300 ps), so each leaf net of such registers gets one buffer in
# front of them, the weakest whose arrival stays within the latest of the other registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {names} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$total / [llength $names]}]
}

set bank_clocks {}
foreach iterm [macro_clock_pins fakeram_256x128] {
  lappend bank_clocks "[[$iterm getInst] getName]/clk"
}
set bank_latency [mean_arrival $bank_clocks]

# Gather the registers behind the banks' read data, by clock net
set read_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] \
  -filter "direction == output"]
set groups [dict create]
set behind [dict create]
foreach pin [get_fanout -from $read_pins -endpoints_only] {
  if {![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> inst_name] || [dict exists $behind $inst_name]} {
    continue
  }
  dict set behind $inst_name 1
  set inst [$block findInst $inst_name]
  if {$inst eq "" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  dict lappend groups [[$iterm getNet] getName] $iterm
}

# Find the latest of the other registers
set latest 0.0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]
      || [dict exists $behind [get_full_name $cell]]} {
    continue
  }
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
puts [format "banks at %.1f ps, the other registers' latest at %.1f ps" $bank_latency $latest]

set delayed 0
dict for {net_name iterms} $groups {
  set names [lmap iterm $iterms { string cat [[$iterm getInst] getName] /CLK }]
  set before [mean_arrival $names]
  if {$before >= $latest} {
    continue
  }
  set feed [[lindex $iterms 0] getNet]
  set name "clock_read_delay_[incr delayed]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $block ${name}_y]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  detailed_placement

  # Take a stronger buffer while the registers clock past the latest
  set kept ""
  foreach master {BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    if {[mean_arrival $names] <= $latest} {
      set kept $master
      break
    }
  }
  if {$kept eq ""} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $feed
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr delayed -1
    estimate_parasitics -placement
    puts [format "%d registers on %s left at %.1f ps: any buffer takes them past %.1f ps" \
      [llength $iterms] $net_name $before $latest]
    continue
  }
  puts [format "%d registers on %s behind a %s, arrival %.1f ps (was %.1f) against %.1f ps for the banks" \
    [llength $iterms] $net_name $kept [mean_arrival $names] $before $bank_latency]
}
puts [format "%d delay buffers in front of the registers behind the banks' read data" $delayed]
detailed_placement
