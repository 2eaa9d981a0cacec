# Top clock trees

source [file dirname [info script]]/setup.tcl

# Keep repairs to the set limits
set limit_repairs 1

# Delay the partition clock pins and clk_rp once the trees are built
# clk is built from its north pin and clk_rp from the west edge. The partitions' clock pins
# are sinks with the insertion delay of their views, so the trunk reaches them early by about
# their own 290 ps and the top's registers later.
set clock_delays [file dirname [info script]]/clock_delays.tcl

source [file dirname [info script]]/../common/clock_tree.tcl
