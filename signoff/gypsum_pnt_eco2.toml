include = ["signoff/gypsum_pnt.limits.toml", "signoff/bumps.toml", "signoff/gypsum_pnt.common.toml",
    "signoff/gypsum_pnt_eco2.frozen.toml"]
design = "build/eco2/src/design.json"

[files]
synth = "build/eco2/flow/1_synth.v"
odb = "build/eco2/flow/final.odb"
gds = "build/eco2/flow/final.gds"

[frozen]
start = "build/eco1/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 2 removes the gates that no longer drive anything once the valids lose the synchronizers' last stages and the TAP takes the memory test state through its agreement registers, and its new registers join the clock tree at the leaves of registers on the same clock; make compares the list with the ECO stage's own"

# the memory test state into the TAP
[[crossing]]
scheme = "synchroniser"
from = ["mbist.busy", "mbist.done", "tap.mbist_start_toggle"]
modes = ["func", "mbist"]
reason = "tck is asynchronous to clk. The start toggle is a single bit into a two-flop synchronizer. done and busy change together at the end of a test and at a start, and each enters its own two-flop synchronizer, so the two can take a change one tck edge apart. The TAP takes the pair only when two successive synchronized samples agree, and a start, the only change that can follow the end of a test within a tck period, reaches the core a few clk cycles after the tck edge that requested it, so both bits are taken together then; a capture therefore never combines the states before and after a change (proof mbist_state_crossing)"

# the specification's bounds for ECO 2, derived in its ECO section
[[goal]]
figure = "cells_added"
max = 816

[[goal]]
figure = "cells_removed"
max = 994

[[goal]]
figure = "cells_resized"
max = 204

[[goal]]
figure = "nets_rerouted"
max = 1632
