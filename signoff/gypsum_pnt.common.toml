# clk_axil is made from clk by the chip's divider, so their edges keep a
# fixed phase at the pins and every path between them is timed
related_clocks = [["clk", "clk_axil"]]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the block answers only OKAY and SLVERR, so the low response bit is always 0"

[[crossing]]
scheme = "qualified"
from = ["buffer_memories.soft_macro[*].memory.collar.bist_fail", "buffer_memories.soft_macro[*].memory.collar.bist_fail_addr", "buffer_memories.wide_macro[*].memory.collar.bist_fail", "buffer_memories.wide_macro[*].memory.collar.bist_fail_addr", "stats_memory.macro.collar.bist_fail", "stats_memory.macro.collar.bist_fail_addr", "mbist.cycles"]
modes = ["func", "mbist"]
reason = "the memory test results change only from a start request until done rises, and a core reset clears done but not them, so they hold still whenever the TAP's synchronized done is high; the TAP captures them only then, and its first capture after a start request comes twelve tck edges later (proofs mbist_result_hold and mbist_result_capture)"

[[crossing]]
scheme = "qualified"
from = ["tap.mbist_start_groups"]
modes = ["func", "mbist"]
reason = "the group selection holds still from before the start toggle, which reaches clk through a synchronizer, until the test ends"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset.stage1", "core_reset.rst_held_n"]
modes = ["func", "mbist"]
reason = "the core reset asserts at once and is released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_axil_n"]
to = ["axil_reset.stage1", "axil_reset.rst_held_n"]
modes = ["func", "mbist"]
reason = "the AXI4-Lite reset asserts at once and is released through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["tap.instruction", "tap.state"]
reason = "IEEE 1149.1 has TRST* clear the TAP directly; on a release near a tck edge the state can only stay in Test-Logic-Reset or move to Run-Test/Idle, and the instruction reloads IDCODE"

[[crossing]]
scheme = "other"
from = ["axil_*", "tms", "tdi", "rst_n", "rst_axil_n", "trst_n"]
modes = ["capture"]
reason = "in capture mode the tester holds these pins still from one shift period before the launch pulse until scan_en rises, and the reset synchronizers are bypassed from the pins; the tester model of the scan shift simulation fails on a move of one with scan_en low"
