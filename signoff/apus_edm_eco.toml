# Release 1.4: the statistics counter clear, added by ECO to release 1.3's routed top
include = ["signoff/apus_edm.limits.toml", "signoff/apus_edm.sources.toml", "signoff/apus_edm.common.toml"]
name = "apus_edm_eco"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/apus_edm.v"
def = "build/eco/layout/apus_edm.def"
gds = "build/eco/layout/apus_edm.gds"

# The ECO adds cells only: the routed top of release 1.3 keeps its ports, pins, outline,
# placement and clock tree
[frozen]
start = "build/apus_edm/layout/apus_edm.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Targets of the ECO, counted from the patch before the run
# One gate in front of each of the 192 counter flops, six gates of the clear's decode, a root
# buffer and 12 leaf buffers
[[goal]]
figure = "cells_added"
max = 211

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Nets whose pins the patch changes: 192 next-state nets now led to the gates, 15 register
# outputs that feed the decode, and 211 new nets. The ECO stage routes them with every other
# net held, so no other wire moves.
[[goal]]
figure = "nets_rerouted"
max = 418
