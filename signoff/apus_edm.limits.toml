# Apus-EDM top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.8547
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_rp"
modes = ["func", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "ex_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.385]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pe_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.385]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "shift", "mbist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_lookups_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 26

# Outline at 52% starting utilization, 1.4:1, fixed at the RTL freeze of
# release 1.2 (247.536 x 346.680 um)
[[goal]]
figure = "die_area_um2"
max = 85820

# Power-virus workload: in every cycle of its window every partition probes,
# inserts displace entries and both flow-table macros are accessed
[[goal]]
figure = "bench_virus_probe_idle_cycles"
max = 0

[[goal]]
figure = "bench_virus_flow_ram0_idle_cycles"
max = 0

[[goal]]
figure = "bench_virus_flow_ram1_idle_cycles"
max = 0

[[goal]]
figure = "bench_virus_displacing_inserts"
min = 1
