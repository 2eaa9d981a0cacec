include = "signoff/apus_probe.limits.toml"
design = "designs/apus_probe.json"

[files]
synth = "build/apus_probe/synth/apus_probe.v"
def = "build/apus_probe/layout/apus_probe.def"
gds = "build/apus_probe/layout/apus_probe.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/apus_probe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/apus_probe_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/apus_probe_mbist.sdc"]

# Budgets of the partition's ports, split with the top's spine and window registers
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "dn_*"
input_ns = [0.0, 0.385]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.385]

[[timing.port]]
name = "up_*"
output_ns = [0.0, 0.555]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches four chains from scan_in to scan_out"

[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
