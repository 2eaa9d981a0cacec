include = ["signoff/apus_edm.limits.toml", "signoff/apus_edm.sources.toml", "signoff/apus_edm.common.toml"]
design = "design.json"

[files]
synth = "build/apus_edm/synth/apus_edm.v"
def = "build/apus_edm/layout/apus_edm.def"
gds = "build/apus_edm/layout/apus_edm.gds"
