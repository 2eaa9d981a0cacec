# Probe partition routed repair

source [file dirname [info script]]/setup.tcl
set setup_aim 10
set setup_aside ""
source [file dirname [info script]]/../common/eco.tcl
