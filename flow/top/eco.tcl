# Top routed repair

source [file dirname [info script]]/setup.tcl
# Aim 30 ps past zero, because sign-off's extraction read the flow-table reads into cooc
# 19.8 ps worse than the flow's (run T21: +11.0 ps here, -8.8 ps at sign-off).
set setup_aim 30
# Leave the lockup latches' setup to sign-off in this session only. A latch that borrows
# reads a slack of exactly zero, which stopped the repair short of its aim (run T21).
set setup_aside {scan_lockup_*/D}
source [file dirname [info script]]/../common/eco.tcl
