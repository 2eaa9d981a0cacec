# Modes, port budgets of the test modes, macros, crossings and power of the top

[[mode]]
name = "func"
sdc = ["flow/constraints/apus_edm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/apus_edm_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/apus_edm_mbist.sdc"]

# The specification's budgets hold in shift mode too, and the test ports get their own
[[timing.port]]
name = "ex_*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.385]

[[timing.port]]
name = "pe_*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.385]

[[timing.port]]
name = "rp_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.170]
output_ns = [0.0, 0.170]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The kit gives the memory one typical view. Its slow and fast views are scaled from it by
# the kit's own cell ratio between corners, delays and checks alike (scripts/macro_views.py).
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
lib = { slow = "build/macro_views/fakeram_256x128_slow.lib", typical = "build/macro_views/fakeram_256x128_typical.lib", fast = "build/macro_views/fakeram_256x128_fast.lib" }

[[macro]]
name = "apus_probe"
lef = "build/apus_probe/views/apus_probe.lef"
gds = "build/apus_probe/layout/apus_probe.gds"
lib = { slow = "build/apus_probe/views/apus_probe_slow.lib", typical = "build/apus_probe/views/apus_probe_typical.lib", fast = "build/apus_probe/views/apus_probe_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_rp_n"]
reason = "both resets are asynchronous at the pins and pass a two-flop synchronizer in each clock domain"

# Register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.u_rp.write_gray*", "u_regport.read_gray*"]
reason = "Gray-coded pointers of the command FIFO, each bit through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.read_toggle*", "u_regport.read_data*"]
reason = "read-data toggle, and the read word, which is held while the toggle crosses and passes sync_2ff bit by bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.u_rp.port_closed*", "u_regport.u_rp.flush_request*", "u_regport.core_rst_n*", "u_regport.core_ready*", "u_regport.flush_ack*"]
reason = "levels of the reset and flush handshake, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_regport.u_rp.g_entry*"]
reason = "command FIFO words, read only behind the synchronized write pointer"

# Scan path between the clock domains
[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
reason = "a lockup latch feeds only the scan input of the next chain segment, which scan_en = 0 deselects"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_rp registers to clk registers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the top's own segments into the partitions' chains"

[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
