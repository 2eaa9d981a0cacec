# Probe partition final database and timing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/finish.tcl
