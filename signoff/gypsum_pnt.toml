include = ["signoff/gypsum_pnt.limits.toml", "signoff/bumps.toml", "signoff/gypsum_pnt.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
