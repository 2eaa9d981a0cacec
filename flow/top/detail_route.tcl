# Top detailed route

source [file dirname [info script]]/setup.tcl

set top_routing_layer M7
source [file dirname [info script]]/../common/detail_route.tcl
