patience = 4
include = ["signoff/kanpur_sf.limits.toml", "signoff/kanpur_sf_chip.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
