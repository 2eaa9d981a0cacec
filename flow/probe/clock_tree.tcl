# Probe partition clock tree

source [file dirname [info script]]/setup.tcl

# Keep the tools' own repair limits
set limit_repairs 0
set clock_delays [file dirname [info script]]/clock_delays.tcl
source [file dirname [info script]]/../common/clock_tree.tcl
