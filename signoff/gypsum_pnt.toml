include = ["signoff/gypsum_pnt.limits.toml", "signoff/bumps.toml", "signoff/gypsum_pnt.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# the memory test state into the TAP
[[crossing]]
scheme = "synchroniser"
from = ["mbist.busy", "mbist.done", "tap.mbist_start_toggle"]
modes = ["func", "mbist"]
reason = "tck is asynchronous to clk; each of these single bits enters a two-flop synchronizer"
