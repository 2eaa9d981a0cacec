# Partition clock delays

# Feed the bank macros' clocks from higher in the tree
# Hung on the parent of their nearest leaf, the banks clocked 10 to 60 ps after the registers
# that take their read data, and with the slow view of the macro (read 364 ps) the compare's
# result registers missed setup by 16.7 ps (run P18). Each step up the tree moves a bank's
# buffer to the input of its feed, until the bank clocks by the registers' mean latency.
set_propagated_clock [all_clocks]

proc clock_pin_arrival {iterm} {
  estimate_parasitics -placement
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

proc mean_register_latency {} {
  estimate_parasitics -placement
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

set clk_latency [mean_register_latency]
set strong_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
foreach iterm [macro_clock_pins fakeram_256x128] {
  set buffer [[lindex [lsearch -all -inline -not [[$iterm getNet] getITerms] $iterm] 0] getInst]
  if {![string match clock_macro_buffer* [$buffer getName]]} {
    error "[[$iterm getInst] getName]/clk is not driven by its macro clock buffer"
  }
  $buffer swapMaster $strong_master
  set steps 0
  while {[clock_pin_arrival $iterm] > $clk_latency && $steps < 4} {
    set feed [[$buffer findITerm A] getNet]
    set driver ""
    foreach other [$feed getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    incr steps
  }
  puts [format "%s/clk %d steps up the tree, arrival %.1f ps against %.1f ps for the registers" \
    [[$iterm getInst] getName] $steps [clock_pin_arrival $iterm] $clk_latency]
}
detailed_placement
