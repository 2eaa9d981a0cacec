# Top abstract and timing view

source [file dirname [info script]]/setup.tcl

# Take the view files from LEVEL_VIEW_SDC and LEVEL_VIEW_DIR
# VIEW_DIR names the partition's views, which the top's session setup reads.
set level apus_edm
set view_sdc $::env(LEVEL_VIEW_SDC)
set view_dir $::env(LEVEL_VIEW_DIR)
source [file dirname [info script]]/../common/views.tcl
