# Tsessebe-SSE streaming scan engine: the specification's limits
kind = "block"
kit = "asap7"

# planned size about 50,000 placed cells, 60,000 after trial synthesis at 32 tags
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.909

# clocks by mode; all three are mutually asynchronous
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# port budgets by interface
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
load_ff = 5.0

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
load_ff = 10.0

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 10.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# static power of each memory, as the specification assumes for IR drop
[power.macro_mw]
fakeregfile_128x64 = 1.5
fakeregfile_64x64 = 1.0
fakeram_256x64 = 0.8

# compared beats per 1,000 core cycles in the sustained workload
[[goal]]
figure = "bench_compare_beats_per_kcycle"
min = 950

# outline at 48% starting utilization, fixed at RTL freeze: die 349.92 x 90.72 um
[[goal]]
figure = "die_area_um2"
max = 31745
