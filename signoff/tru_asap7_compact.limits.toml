# Claret-TRU timing recovery block, ASAP7 compact derivative: the specification's limits.
# The release's clocks and port budgets in the next controller's smaller slot, with the grade's function.
kind = "block"
kit = "asap7"
# Planned size corrected after the first synthesis at the largest TAPS: about 20,000 cells.
cells = 40000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional mode: clk is the ADC clock halved, aclk is clk halved outside the block.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

# Scan shift: both clock pins carry the tester's shift clock, in phase.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# ADC samples, west edge; the ADC abuts.
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.376]

# Timed samples and valids to the detector, east edge.
[[timing.port]]
name = "det_*"
modes = ["func"]
output_ns = [0.0, 0.423]
load_ff = 4.0

# Formatter gates and results, north edge; the formatter is across the die.
[[timing.port]]
name = "fmt_*"
modes = ["func"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]
load_ff = 10.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.518]

# AXI4-Lite, north edge, on aclk.
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.941]
output_ns = [0.0, 0.941]
load_ff = 10.0

[[timing.port]]
name = "aresetn"
modes = ["func"]
input_ns = [0.0, 0.941]

# Scan ports in functional use carry nothing; the tester holds them at half the clk period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
load_ff = 10.0

# Scan shift: every port is driven and strobed by the tester at the shift clock.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 10.0

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "det_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 4.0

[[timing.port]]
name = "fmt_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 10.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 10.0

[[timing.port]]
name = "aresetn"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "*clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Sustained read at +2.0% sample-rate offset: 2/1.02 = 1.961 timed samples a cycle.
[[goal]]
figure = "bench_timed_per_cycle"
min = 1.95

# Last sample of the second preamble window at the pins to fmt_tracking rising at the pins,
# the edge that loads the estimate into the timing loop.
[[goal]]
figure = "bench_handoff_cycles"
max = 22

# Read gate sampled high by its port register to the first ADC sample pair captured.
[[goal]]
figure = "bench_wake_cycles"
max = 4

# The next controller's slot: 95.0 um wide and 50.0 um tall at most.
[[goal]]
figure = "die_area_um2"
max = 4750.0

[[goal]]
figure = "die_width_um"
max = 95.0

[[goal]]
figure = "die_height_um"
max = 50.0
