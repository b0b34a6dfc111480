include = ["signoff/tru_sg13g2_eco1.limits.toml", "signoff/tru_sg13g2.common.toml"]
design = "designs/tru_sg13g2_eco1.json"

[files]
synth = "build/sg13g2_eco1/synth/tru.v"
def = "build/sg13g2_eco1/final/tru.def"
gds = "build/sg13g2_eco1/final/tru.gds"

# Revision 1.1 rewires spare cells of the routed release and changes nothing else: no cell is added,
# removed, moved or resized, and the grid (TopMetal1) is held.
[frozen]
start = "build/sg13g2/final/tru.def"
keep = ["ports", "pins", "outline", "base_layers", "clock_tree"]
layers = ["TopMetal1"]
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
max = 26
