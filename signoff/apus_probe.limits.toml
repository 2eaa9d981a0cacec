# Apus-EDM probe partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Outline at 53% starting utilization, fixed at the RTL freeze of release 1.2
# (108.864 x 165.240 um)
[[goal]]
figure = "die_area_um2"
max = 17990
