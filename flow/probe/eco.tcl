# Probe partition routed repair

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/eco.tcl
