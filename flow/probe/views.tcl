# Probe partition abstract and timing view

source [file dirname [info script]]/setup.tcl

set level apus_probe
set view_sdc $::env(VIEW_SDC)
set view_dir $::env(VIEW_DIR)
source [file dirname [info script]]/../common/views.tcl
