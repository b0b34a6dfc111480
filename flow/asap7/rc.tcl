# Wire values of the platform, with the clock on M5 and the grid layers given a resistance
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate is far above the layers that the tree is routed on
set_wire_rc -clock -layer M5

# M8 and M9 carry only the grid; the values are those of the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
