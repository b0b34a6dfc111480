include = "signoff/tru_asap7.limits.toml"
design = "designs/tru_asap7.json"

[files]
synth = "build/asap7/synth/tru.v"
def = "build/asap7/final/tru.def"
gds = "build/asap7/final/tru.gds"

[[mode]]
name = "func"
sdc = ["constraints/asap7/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asap7/shift.sdc"]

# Scan flops and chains are put in by the layout flow, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The workload's window is set once the testbench prints its figures
[power]
workload = "test=workload"
