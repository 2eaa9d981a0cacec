include = ["signoff/apus_edm.limits.toml", "signoff/apus_edm.sources.toml", "signoff/apus_edm.common.toml"]
# The frozen RTL with the release's patches in eco/, applied to a copy by make eco-copy
design = "build/eco/src/design.json"

[files]
synth = "build/apus_edm/synth/apus_edm.v"
def = "build/apus_edm/layout/apus_edm.def"
gds = "build/apus_edm/layout/apus_edm.gds"
