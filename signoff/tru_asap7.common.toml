# Settings that release 1.0 and revision 1.1 share on ASAP7: one layout, one grid, the same constraints.
include = ["signoff/tru_asap7.footprint.toml"]

[[mode]]
name = "func"
sdc = ["constraints/asap7/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asap7/shift.sdc"]

# Budgets that the limits leave open: the scan ports in functional use, which carry nothing there,
# and the functional ports during shift, which the tester drives and strobes at the shift clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "det_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "fmt_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "aresetn"
modes = ["shift"]
input_ns = [0.0, 5.0]

# Sustained read: the workload case reaches tracking about 1.38 us in and its read gate falls at about 12.6 us
# at the 941 ps clock.
[power]
workload = "test=workload"
from_ns = 1500
to_ns = 12500

# The outline fixed at RTL freeze (specification, RTL freeze and outline)
[[goal]]
figure = "die_width_um"
min = 87.843
max = 87.845

[[goal]]
figure = "die_height_um"
min = 59.898
max = 59.9
