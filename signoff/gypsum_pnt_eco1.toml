include = ["signoff/gypsum_pnt.limits.toml", "signoff/bumps.toml", "signoff/gypsum_pnt.common.toml",
    "signoff/gypsum_pnt_eco1.frozen.toml"]
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/flow/1_synth.v"
odb = "build/eco1/flow/final.odb"
gds = "build/eco1/flow/final.gds"

[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 removes the gates of the changed registers' old cones that no longer drive anything, and its 8 new registers join the clock tree at the leaves of registers on the same clock; make compares the list with the ECO stage's own"

# the specification's bounds for ECO 1, derived in its ECO section
[[goal]]
figure = "cells_added"
max = 672

[[goal]]
figure = "cells_removed"
max = 566

[[goal]]
figure = "cells_resized"
max = 168

[[goal]]
figure = "nets_rerouted"
max = 1344

# the memory test state into the TAP
[[crossing]]
scheme = "synchroniser"
from = ["mbist.busy", "mbist.done", "tap.mbist_start_toggle"]
modes = ["func", "mbist"]
reason = "tck is asynchronous to clk; each of these single bits enters a two-flop synchronizer"
