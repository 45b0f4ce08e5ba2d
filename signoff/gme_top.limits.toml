# Chiton-GME engine top: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling at twice the top's own estimate of 16,000 cells
cells = 32000

# Static IR at 1.0x the workload's power. The drop is linear in current, so
# 1.8% here is 2.25% at 1.25x, the top's share of the 3.0% per-rail limit.
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"
corner = "SS"
macro_mw = { fakeram7_2048x39 = 3.0 }

# Clocks. The divided shift phases come first, so that an entry for their
# source clock cannot bind them.
[[timing.clock]]
name = "shift_ph*"
modes = ["func", "capture", "shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "fab_clk"
modes = ["func", "capture", "shift"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "test_clk"
modes = ["func", "capture", "shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.120]

# Any other clock, virtual ones included
[[timing.clock]]
name = "*"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Port budgets, each interface both ways
[[timing.port]]
name = "grad_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "idx_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "drain_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "ahb_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# Scan data ports; scan_en and test_mode are static and have no budget
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.6]

# Throughput, from the sustained bench run
[[goal]]
figure = "bench_distinct_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_duplicate_cycles_per_beat"
max = 5

# Outline at RTL freeze: four slices at 54% utilization in a row with plain
# channels of at most 12 um, the west region and the north and south strips
# give about 587 x 184 um (108,000 um2).
[[goal]]
figure = "die_area_um2"
max = 110000
