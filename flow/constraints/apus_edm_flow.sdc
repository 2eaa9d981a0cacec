# Apus-EDM top, layout flow

# Leave scan_en free so that the flow repairs hold on the shift paths too.
set sdc_mode flow
source [file join [file dirname [info script]] apus_edm_common.sdc]

# Scan enable into the register port
# Here scan_en is timed against clk, so its paths to the clk_rp registers fall under the
# one-period bound of the clock crossing. They are timed in shift mode, where both clocks
# run at one period, and scan_en is held in the other modes.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks clk_rp]

# Extractor and policy engine inputs
# Flat timing measures these budgets from the mean arrival over the partitions' registers
# too, which lies about 14 ps later than the top's own (run T19), so the flow repairs them
# 20 ps tighter than the specification's 340 ps.
set_input_delay {*}$core_edge -max 360 $core_inputs

# Scan outputs
# Flat timing measures their hold from the mean arrival over the partitions' registers too,
# which lies later than the top's own, and the last register of a top segment stands early in
# the tree at the channel's mouth (run B8: 2.6 ps short at scan_out[12]). The flow repairs
# their hold 15 ps tighter.
set_output_delay {*}$core_edge -min -15 [get_ports scan_out*]
