include = "signoff/tru_sg13g2.limits.toml"
design = "designs/tru_sg13g2.json"

[files]
synth = "build/sg13g2/synth/tru.v"
def = "build/sg13g2/final/tru.def"
gds = "build/sg13g2/final/tru.gds"

[[mode]]
name = "func"
sdc = ["constraints/sg13g2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sg13g2/shift.sdc"]

# Scan flops and chains are put in by the layout flow, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The workload's window is set once the testbench prints its figures
[power]
workload = "test=workload"

# Budgets that the limits leave open: the scan ports in functional use, which carry nothing there,
# and the functional ports during shift, which the tester drives and strobes at the shift clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.855]
output_ns = [0.0, 2.855]

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "det_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "fmt_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "aresetn"
modes = ["shift"]
input_ns = [0.0, 10.0]
