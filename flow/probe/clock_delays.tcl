# Partition clock delays

# Delay the clock of the registers that take the banks' read data
# With the slow view of the macro (read 364 ps) run P18 missed setup by 16.7 ps from a bank's
# rd_out into the compare's result registers: routed, the banks clocked at 289 to 300 ps and
# those registers at 275 to 278 ps, while their own outputs had 371 ps to spare. Feeding the
# banks from higher in the tree does not serve, since the tree's estimate already puts them
# ahead of the registers' mean (run P19) and paths into the banks have less to give. Each
# leaf net of such registers that clocks them before the banks' mean arrival, by the tree's
# estimate (12 ps short of the routed skew in P18), gets delay buffers in front of those
# registers alone, and hold repair follows.
set_propagated_clock [all_clocks]

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc mean_arrival {names} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [pin_arrival $name]}]
  }
  return [expr {$total / [llength $names]}]
}

estimate_parasitics -placement
set bank_clocks {}
foreach iterm [macro_clock_pins fakeram_256x128] {
  lappend bank_clocks "[[$iterm getInst] getName]/clk"
}
set bank_latency [mean_arrival $bank_clocks]

# Gather the registers behind the banks' read data, by clock net
set read_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] \
  -filter "direction == output"]
set groups [dict create]
set seen [dict create]
foreach pin [get_fanout -from $read_pins -endpoints_only] {
  if {![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> inst_name] || [dict exists $seen $inst_name]} {
    continue
  }
  dict set seen $inst_name 1
  set inst [$block findInst $inst_name]
  if {$inst eq "" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  dict lappend groups [[$iterm getNet] getName] $iterm
}
puts "[dict size $seen] endpoints behind the banks' read data, [dict size $groups] register clock nets"

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set delayed 0
dict for {net_name iterms} $groups {
  set names [lmap iterm $iterms { string cat [[$iterm getInst] getName] /CLK }]
  set stage 0
  while {[mean_arrival $names] < $bank_latency && $stage < 2} {
    incr stage
    set feed [[lindex $iterms 0] getNet]
    set name "clock_read_delay_[incr delayed]"
    set buffer [odb::dbInst_create $block $delay_master $name]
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
    estimate_parasitics -placement
  }
  if {$stage > 0} {
    puts [format "%d registers on %s behind %d delay buffers, arrival %.1f ps against %.1f ps for the banks" \
      [llength $iterms] $net_name $stage [mean_arrival $names] $bank_latency]
  }
}
puts [format "%d delay buffers in front of the registers behind the banks' read data" $delayed]
detailed_placement
