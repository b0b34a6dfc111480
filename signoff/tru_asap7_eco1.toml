include = ["signoff/tru_asap7_eco1.limits.toml", "signoff/tru_asap7.common.toml"]
design = "designs/tru_asap7_eco1.json"

[files]
synth = "build/asap7_eco1/synth/tru.v"
def = "build/asap7_eco1/final/tru.def"
gds = "build/asap7_eco1/final/tru.gds"

# Revision 1.1 rewires spare cells of the routed release and changes nothing else: no cell is added,
# removed, moved or resized, and the grid (M8 and M9 with the vias between them) is held.
[frozen]
start = "build/asap7/final/tru.def"
keep = ["ports", "pins", "outline", "base_layers", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "a metal-only change on the routed release 1.0 database"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the change rewires (runs/eco1.rst); the router must leave every other net as it was
[[goal]]
figure = "nets_rerouted"
max = 29
