# Probe partition constraints

if {![info exists sdc_mode] || $sdc_mode ni {func shift mbist flow view}} {
  error "sdc_mode must be func, shift, mbist, flow or view"
}

# Clock
if {$sdc_mode eq "shift"} {
  set clk_period 10000.0
} else {
  set clk_period 854.7
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank memories' slow and fast views are their typical view scaled at build time by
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
  # Hold the bank wrappers on their test ports, as March C- drives them at speed.
  hold_memory_test_select
}

# Port drive and load
# The timing views leave the driver out, because the top's own cells drive these pins.
if {$sdc_mode ne "view"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Command stream and reset from the top's spine registers
set spine_inputs [get_ports {rst_n dn_*}]
set_input_delay {*}$core_edge -max 385 $spine_inputs
set_input_delay {*}$core_edge -min 0 $spine_inputs

# Results and status to the top's window registers
set_output_delay {*}$core_edge -max 555 [get_ports up_*]
set_output_delay {*}$core_edge -min 0 [get_ports up_*]

# Test ports
# The top reaches the four partitions' scan_en pins about 270 ps after its own 170 ps
# input budget, so scan_en is given 450 ps outside the partition.
if {$sdc_mode eq "shift"} {
  set test_budget 2000
  set enable_budget 2000
} else {
  set test_budget 170
  set enable_budget 450
}
set_input_delay {*}$core_edge -max $enable_budget [get_ports scan_en]
set_input_delay {*}$core_edge -max $test_budget [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_edge -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
