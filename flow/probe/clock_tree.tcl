# Probe partition clock tree

source [file dirname [info script]]/setup.tcl

# Keep the tools' own repair limits and add no clock delays
set limit_repairs 0
set clock_delays ""
source [file dirname [info script]]/../common/clock_tree.tcl
