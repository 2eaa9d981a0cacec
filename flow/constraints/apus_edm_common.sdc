# Apus-EDM top constraints

if {![info exists sdc_mode] || $sdc_mode ni {func shift mbist flow view}} {
  error "sdc_mode must be func, shift, mbist, flow or view"
}

# Clocks
if {$sdc_mode eq "shift"} {
  set clk_period 10000.0
  set clk_rp_period 10000.0
} else {
  set clk_period 854.7
  set clk_rp_period 4000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_rp -period $clk_rp_period [get_ports clk_rp]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The flow-table memories' slow and fast views are their typical view scaled at build time by
# the cells' own ratio between corners, checks included. Being derived, they keep twice the
# cells' margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Scan enable
if {$sdc_mode eq "shift"} {
  # Hold scan_en high so that every register takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
} elseif {$sdc_mode in {func mbist}} {
  # Hold scan_en low so that every register takes its functional input.
  set_case_analysis 0 [get_ports scan_en]
}

# Memory test select
if {$sdc_mode eq "mbist"} {
  source [file join [file dirname [info script]] memory_test.tcl]
  # Hold the flow-table wrappers on their test ports, as March C- drives them at speed.
  hold_memory_test_select
}

# Port drive and load
# The timing views leave the driver out, because it would be counted into every arc.
if {$sdc_mode ne "view"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set rp_edge [at_mean_arrival clk_rp]

# Extractor and policy engine
set core_inputs [get_ports {ex_* pe_*} -filter "direction == input"]
set core_outputs [get_ports {ex_* pe_*} -filter "direction == output"]
set_input_delay {*}$core_edge -max 340 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 385 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Register port
set rp_inputs [get_ports rp_* -filter "direction == input"]
set rp_outputs [get_ports rp_* -filter "direction == output"]
set_input_delay {*}$rp_edge -max 2000 $rp_inputs
set_input_delay {*}$rp_edge -min 0 $rp_inputs
set_output_delay {*}$rp_edge -max 2000 $rp_outputs
set_output_delay {*}$rp_edge -min 0 $rp_outputs

# Test ports
if {$sdc_mode eq "shift"} {
  set test_budget 2000
} else {
  set test_budget 170
}
set_input_delay {*}$core_edge -max $test_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_edge -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# Asynchronous resets
# Both resets reach only two-flop synchronizers, in both clock domains. Bound them to one core
# period so that the two domains see an edge within a cycle of each other, and drop hold, which
# has no meaning for an input that is asynchronous at the pin.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n rst_rp_n}] $clk_period
set_false_path -hold -from [get_ports {rst_n rst_rp_n}]

# Register port crossing
# The tester runs both clocks from one source in shift mode, so there they are timed as one pair,
# and a chain that passes from one domain to the other keeps its hold check.
if {$sdc_mode ne "shift"} {
  # Every path between clk and clk_rp ends at a two-flop synchronizer (Gray pointers, read toggle
  # and word, reset handshake) or at a command FIFO word that the synchronized write pointer
  # qualifies. Bound them to one core period so that the bits of a Gray pointer, and of the held
  # read word, land within a cycle of each other.
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_rp] $clk_period
  set_max_delay -ignore_clock_latency -from [get_clocks clk_rp] -to [get_clocks clk] $clk_period
  # Hold across the crossing is covered by the synchronizers. The layout flow keeps the check,
  # because shift mode times these paths as one clock pair and its hold must be repaired.
  if {$sdc_mode ne "flow"} {
    set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_rp]
    set_false_path -hold -from [get_clocks clk_rp] -to [get_clocks clk]
  }
}
