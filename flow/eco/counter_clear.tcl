# Counter clear ECO on the routed top

source [file dirname [info script]]/../top/setup.tcl
source $::env(ECO_HOOKS)
set block_name apus_edm
set start_dir $::env(START_DIR)
read_db $start_dir/$block_name.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}

# Time the start on the sign-off parasitics
foreach corner $corners {
  read_spef -corner $corner $::env(SIGNOFF_PARASITICS)/[dict get {slow SS fast FF} $corner].spef
}
set timing [open $layout_dir/eco_timing.txt w]
foreach corner $corners {
  puts $timing [format "start %s: setup wns %.1f ps, hold wns %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Cells of the ECO
set gate_master AND2x2_ASAP7_75t_R
set leaf_master BUFx4_ASAP7_75t_R
set root_master BUFx12f_ASAP7_75t_R
set counter_bits 192
set leaf_count 12
set added {}

# Find a register by its RTL name
# The database keeps the brackets of a bus bit escaped.
proc find_register {name} {
  set inst [[ord::get_db_block] findInst "[string map {\[ \\\[ \] \\\]} $name]\$_DFF_P_"]
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  return $inst
}

proc flop_output {name} {
  return [[[find_register $name] findITerm QN] getNet]
}

proc add_cell {master_name name x y} {
  global block added
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

proc wire_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2000.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Keep every start cell where it stands
# Fill cells stay free, so that the router's edit step can take them out where a new cell
# needs the room.
set start_status {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
puts "[dict size $start_status] start cells locked"
open_edit_session

# Decode the clear from the registered command
# The scan flops have only an inverted output. CONTROL is 0x002, so exec_addr[1] is the
# one address bit that must be high, and the clear is low when every term matches.
set decode_inputs {}
foreach name {exec_valid exec_we exec_wdata[3]} {
  lappend decode_inputs [flop_output u_regport.$name]
}
for {set bit 0} {$bit < 12} {incr bit} {
  set address_net($bit) [flop_output u_regport.exec_addr\[$bit\]]
}
set decode_flops {}
foreach name {exec_valid exec_we exec_wdata[3] exec_addr[0] exec_addr[11]} {
  lappend decode_flops [find_register u_regport.$name]
}
lassign [centre $decode_flops] decode_x decode_y

set high_terms [add_cell OR4x1_ASAP7_75t_R eco_clear_decode_high $decode_x $decode_y]
foreach pin {A B C} net $decode_inputs {
  wire_pin $high_terms $pin $net
}
wire_pin $high_terms D $address_net(1)
set term_nets [list [add_net eco_clear_term_high]]
wire_pin $high_terms Y [lindex $term_nets 0]

set low_groups {{0 2 3} {4 5 6} {7 8 9} {10 11}}
foreach group $low_groups index {0 1 2 3} {
  set master [expr {[llength $group] == 3 ? "NAND3x1_ASAP7_75t_R" : "NAND2x1_ASAP7_75t_R"}]
  set gate [add_cell $master eco_clear_decode_low$index $decode_x $decode_y]
  foreach bit $group pin {A B C} {
    if {$bit ne ""} {
      wire_pin $gate $pin $address_net($bit)
    }
  }
  set net [add_net eco_clear_term_low$index]
  wire_pin $gate Y $net
  lappend term_nets $net
}

set clear_gate [add_cell OR5x1_ASAP7_75t_R eco_clear_decode $decode_x $decode_y]
foreach pin {A B C D E} net $term_nets {
  wire_pin $clear_gate $pin $net
}
set decode_net [add_net eco_clear_n]
wire_pin $clear_gate Y $decode_net

# Group the counter flops by place, 16 to a leaf buffer
# Sort the flops into six columns by x, and split each column in two by y.
set flops {}
for {set bit 0} {$bit < $counter_bits} {incr bit} {
  set inst [find_register u_regport.counter\[$bit\]]
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set per_leaf [expr {$counter_bits / $leaf_count}]
set groups {}
set by_x [lsort -integer -index 1 $flops]
for {set column 0} {$column < $leaf_count / 2} {incr column} {
  set members [lrange $by_x [expr {$column * 2 * $per_leaf}] [expr {($column + 1) * 2 * $per_leaf - 1}]]
  set by_y [lsort -integer -index 2 $members]
  lappend groups [lrange $by_y 0 [expr {$per_leaf - 1}]] [lrange $by_y $per_leaf end]
}

# Add a root buffer amid the groups
set group_x 0.0
set group_y 0.0
foreach group $groups {
  set members {}
  foreach entry $group {
    lappend members [lindex $entry 0]
  }
  lassign [centre $members] x y
  lappend group_members $members
  lappend group_centres [list $x $y]
  set group_x [expr {$group_x + $x / $leaf_count}]
  set group_y [expr {$group_y + $y / $leaf_count}]
}
set root [add_cell $root_master eco_clear_root $group_x $group_y]
wire_pin $root A $decode_net
set clear_net [add_net eco_clear_n_root]
wire_pin $root Y $clear_net

# Add a leaf buffer for each group and a gate in front of each counter flop
# The gate takes the flop's old next-state net and the clear, and drives the flop's data pin.
set index 0
foreach members $group_members centre_point $group_centres {
  lassign $centre_point leaf_x leaf_y
  set leaf [add_cell $leaf_master eco_clear_leaf$index $leaf_x $leaf_y]
  wire_pin $leaf A $clear_net
  set leaf_net [add_net eco_clear_n_leaf$index]
  wire_pin $leaf Y $leaf_net
  foreach flop $members {
    set data [$flop findITerm D]
    set next_state [$data getNet]
    regexp {counter\\?\[(\d+)\\?\]} [$flop getName] -> bit
    lassign [centre [list $flop]] gate_x gate_y
    set gate [add_cell $gate_master eco_clear_gate$bit $gate_x $gate_y]
    $data disconnect
    wire_pin $gate A $next_state
    wire_pin $gate B $leaf_net
    set gated [add_net eco_clear_next$bit]
    wire_pin $gate Y $gated
    $data connect $gated
  }
  incr index
}
puts "[llength $added] cells added"
if {[llength $added] != $::env(ECO_CELLS)} {
  error "the ECO adds [llength $added] cells, and its target counts $::env(ECO_CELLS)"
}

# Place the edits and route the changed nets globally
# Only the new cells move. Their nets are routed in detail in a session of their own, in which
# every other net is held, because the router moves loaded wires to make way (run E1).
set new_cells [get_cells eco_clear_*]
set_dont_touch $new_cells
set placed [place_edits]
puts "edits placed: $placed"

# Give the start cells their status back
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}
check_placement
close $timing

# Save the placed edits
write_db $layout_dir/1_counter_clear.odb
write_def $layout_dir/1_counter_clear.def
puts "placed edits saved in $layout_dir"
