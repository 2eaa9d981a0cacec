# Probe partition detailed route

source [file dirname [info script]]/setup.tcl

set top_routing_layer M6
source [file dirname [info script]]/../common/detail_route.tcl
