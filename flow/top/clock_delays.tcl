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
