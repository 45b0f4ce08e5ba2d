# Chiton-GME slice: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling at twice the slice's estimate of 26,000 cells
cells = 52000

# Static IR at 1.0x the workload's power: 0.6% here is 0.75% at 1.25x,
# the slice's share of the 3.0% per-rail limit.
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
mode = "func"
corner = "SS"
macro_mw = { fakeregfile_128x64 = 2.0 }

# Clocks on the slice's clock port
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 4.0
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

# Outline at RTL freeze: 54% utilization of the slice's core gives a die of
# about 112.5 x 101.5 um (11,400 um2); the bounds are 52.5% to 55.6% at the
# cell and macro area of the frozen RTL's routed slice (5,673 um2).
[[goal]]
figure = "die_area_um2"
min = 11100
max = 11700
