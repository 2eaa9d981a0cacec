# Top session setup

source [file dirname [info script]]/../probe/setup.tcl
set padded_from_stage {}

# Partition timing view of each corner
foreach corner $corners {
  read_corner_liberty $corner $::env(VIEW_DIR)/apus_probe_$corner.lib
}
lappend cell_lefs $::env(VIEW_DIR)/apus_probe.lef
