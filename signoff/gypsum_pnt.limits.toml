kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2.4              # 3% at 1.25 times the workload power; static drop scales with current

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeram7_64x256 = 1.0

# core clock, scan shift at 100 MHz on the same pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# AXI4-Lite clock, core divided by two
[[timing.clock]]
name = "clk_axil"
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# grid and channel-estimate stream
[[timing.port]]
name = "rx_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# soft symbols
[[timing.port]]
name = "soft_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# equalized output
[[timing.port]]
name = "eq_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "axil_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# JTAG, 40% of the TCK period
[[timing.port]]
name = "tms"
modes = ["func", "mbist"]
input_pct = [0, 40]

[[timing.port]]
name = "tdi"
modes = ["func", "mbist"]
input_pct = [0, 40]

[[timing.port]]
name = "tdo"
modes = ["func", "mbist"]
output_pct = [0, 40]

# scan ports, 40% of the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_slot_cycles"
max = 125000

# outline fixed at RTL freeze: die 522.72 x 133.92 um, core 518.40 x 129.60 um at 4:1 and 52% utilization
[[goal]]
figure = "die_area_um2"
max = 70003
