# Top clock delay buffers

# Bring the four partition clock pins to one arrival, two delay stages after the latest
# The tree builder balances the partitions' registers against the insertion delay of their
# views, but flat timing of the routed levels put them 30 to 70 ps before the top's, which
# cost the spine's dn_ paths to u_probe3 27 ps at one stage. At four stages flat skew across
# the levels reached 106 ps. Buffers are added beside each pin until it reaches the target.
proc clock_pin_arrival {iterm} {
  estimate_parasitics -placement
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set stage_delay 28.0
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "apus_probe"} {
    lappend partition_pins [$inst findITerm clk]
  }
}
set latest 0.0
foreach pin $partition_pins {
  set latest [expr {max($latest, [clock_pin_arrival $pin])}]
}
set target [expr {$latest + 2 * $stage_delay}]
foreach pin $partition_pins {
  set inst [$pin getInst]
  set stage 0
  while {[clock_pin_arrival $pin] < $target - $stage_delay / 2 && $stage < 8} {
    incr stage
    set feed [$pin getNet]
    $pin disconnect
    set name [$inst getName]_clock_delay_$stage
    set buffer [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block ${name}_y]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [pin_location $pin] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y) + 1000 * $stage}]
    $buffer setPlacementStatus PLACED
    detailed_placement
  }
  puts [format "%s/clk behind %d delay buffers, arrival %.1f ps against %.1f ps" [$inst getName] \
    $stage [clock_pin_arrival $pin] $target]
}

detailed_placement
check_placement

# Delay clk_rp to the latency of clk
# The tester runs both clocks from one source in shift mode, where every crossing keeps its
# hold check. With clk_rp 450 ps ahead of clk, hold repair put 5,000 buffers on the crossings
# and pushed the command FIFO words past their one-period bound. A chain of buffers after the
# clk_rp pin brings the mean latency of its registers to that of the top's clk registers.
proc mean_register_latency {clock} {
  estimate_parasitics -placement
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
set clk_latency [mean_register_latency clk]
set root [[$block findBTerm clk_rp] getNet]
set loads [$root getITerms]
lassign [pin_location [$block findBTerm clk_rp]] x y
set stage 0
while {[mean_register_latency clk_rp] < $clk_latency - $stage_delay / 2 && $stage < 24} {
  incr stage
  set buffer [odb::dbInst_create $block $delay_master clk_rp_delay_$stage]
  set net [odb::dbNet_create $block clk_rp_delay_${stage}_y]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x) + 2000 + 1500 * $stage}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set loads [list [$buffer findITerm A]]
  detailed_placement
}
puts [format "clk_rp behind %d delay buffers, register latency %.1f ps against %.1f ps for clk" \
  $stage [mean_register_latency clk_rp] $clk_latency]

# Feed the flow-table macros' clocks from higher in the tree where they arrive late
# The spine beside the north macro holds no cells, so its nearest leaf stands about 140 um
# below the clock pin, and hung there the macro's clock arrived 141 ps after the registers
# that take its read data (run T21: -8.8 ps at sign-off from rd_out to cooc's result
# registers). Each step up the tree moves the macro's buffer to the input of its feed.
set strong_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
foreach iterm [macro_clock_pins fakeram_256x128] {
  set buffer [[lindex [lsearch -all -inline -not [[$iterm getNet] getITerms] $iterm] 0] getInst]
  if {![string match clock_macro_buffer* [$buffer getName]]} {
    continue
  }
  $buffer swapMaster $strong_master
  set steps 0
  while {[clock_pin_arrival $iterm] > $clk_latency + 15.0 && $steps < 4} {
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

  # Delay a macro clock that arrives early
  # Hung on a shallow leaf, flow-table macro 1 clocked 61 ps before the registers, and flat
  # skew across the levels read 103.5 ps with it (release 1.2, first build).
  set delays 0
  while {[clock_pin_arrival $iterm] < $clk_latency - $stage_delay / 2 && $delays < 4} {
    incr delays
    set feed [[$buffer findITerm A] getNet]
    set name "[$buffer getName]_delay_$delays"
    set delay [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block ${name}_y]
    $net setSigType CLOCK
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    lassign [$buffer getLocation] x y
    $delay setLocation [expr {$x + 1500 * $delays}] $y
    $delay setPlacementStatus PLACED
    detailed_placement
  }
  puts [format "%s/clk %d steps up the tree and %d delay buffers, arrival %.1f ps against %.1f ps for the registers" \
    [[$iterm getInst] getName] $steps $delays [clock_pin_arrival $iterm] $clk_latency]
}
detailed_placement

# Move port registers that the tree clocks far from the mean of the port registers
# The port budgets count from the mean clock arrival of the registers at the ports, and the
# specification bounds each one's distance from it (42.7 ps at SS). The tree builder balances
# every sink together: in run T35 it put u_ingress.lane_valid_q and a spine slot register on
# a leaf behind three single-fanout stages, 54.0 ps after that mean at sign-off. A port register
# further than port_margin from the mean moves to the nearest leaf of its clock, past no gate,
# whose driver's output arrives within leaf_window of the mean.
set port_margin 20.0
set leaf_window 10.0
proc port_register_clock_pins {clock} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|test_|rst)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  set pins [dict create]
  foreach cell $cells {
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      continue
    }
    set pin [[sta::find_instance [get_full_name $cell]] find_pin CLK]
    if {$pin eq "NULL" || $pin eq "" || [lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} {
      continue
    }
    dict set pins [get_full_name $pin] $pin
  }
  return [dict values $pins]
}
proc clock_leaves {root_net} {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set drives_register 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set name [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV)} $name]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF)} $name]} {
          set drives_register 1
        }
      }
      if {$drives_register} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}
# Clock gate that drives a register's clock, through buffers only
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
# A late register behind a gate has no leaf of its own clock to move to, since every leaf of the
# gate arrives alike: the gate's clock input moves up the tree instead, one buffer at a time, as
# long as the register stays within the margin on the early side. Every register of the gate
# moves with it; repair runs afterwards.
proc step_gate_up {pin inst arrival mean} {
  global port_margin
  set gate [clock_gate_of [$inst findITerm CLK]]
  set steps 0
  if {$gate ne "" && $arrival > $mean} {
    set gate_clock [$gate findITerm CLK]
    while {[get_property $pin arrival_max_rise] > $mean + $port_margin && $steps < 3} {
      set feed [$gate_clock getNet]
      set driver ""
      foreach other [$feed getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        break
      }
      $gate_clock disconnect
      $gate_clock connect [[$driver findITerm A] getNet]
      estimate_parasitics -placement
      if {[get_property $pin arrival_max_rise] < $mean - $port_margin} {
        $gate_clock disconnect
        $gate_clock connect $feed
        estimate_parasitics -placement
        break
      }
      incr steps
    }
  }
  puts [format "%s: clock at %.1f ps against the port registers' mean %.1f ps, behind gate %s, which moved %d steps up the tree; now %.1f ps" \
    [$inst getName] $arrival $mean [expr {$gate eq "" ? "none" : [$gate getName]}] $steps \
    [get_property $pin arrival_max_rise]]
}

estimate_parasitics -placement
set port_pins [port_register_clock_pins clk]
set port_total 0.0
foreach pin $port_pins {
  set port_total [expr {$port_total + [get_property $pin arrival_max_rise]}]
}
set port_mean [expr {$port_total / [llength $port_pins]}]
set leaves [clock_leaves $clock_net]
set candidates {}
foreach leaf $leaves {
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
      if {abs($arrival - $port_mean) <= $leaf_window} {
        lappend candidates [list $leaf {*}[$driver getLocation]]
      }
    }
  }
}
set moved 0
foreach pin $port_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival - $port_mean) <= $port_margin} {
    continue
  }
  if {[llength $candidates] == 0} {
    error "no leaf of clk arrives within $leaf_window ps of the port registers' mean $port_mean ps"
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm CLK]
  if {[lsearch -exact $leaves [$iterm getNet]] < 0} {
    step_gate_up $pin $inst $arrival $port_mean
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach candidate $candidates {
    lassign $candidate leaf leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set old [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $best
  estimate_parasitics -placement
  incr moved
  puts [format "%s: clock at %.1f ps against the port registers' mean %.1f ps, moved from %s to %s (%.1f um away), now %.1f ps" \
    [$inst getName] $arrival $port_mean $old [$best getName] [expr {$best_distance / 1000.0}] \
    [get_property $pin arrival_max_rise]]
}
puts "$moved of [llength $port_pins] port registers of clk moved to another leaf"
