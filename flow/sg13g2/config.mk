# IHP SG13G2 build of tru; TRU_ROOT and TRU_BUILD come from the top Makefile

export DESIGN_NAME = tru
export DESIGN_NICKNAME = tru
export PLATFORM = ihp-sg13g2

# Cells
# Flops stay on the cells that have a scan twin, and scan flops and clock gates are placed only by our own scripts.
# Decap cells are left out of the fill, since they break rule M1.b.
export DONT_USE_CELLS += sg13g2_sdf* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export TRU_SCAN_TWINS = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export TRU_PORT_BUFFER = sg13g2_buf_1
export TRU_SCAN_PINS = SCD SCE Q
export TRU_CLOCK_GATE = sg13g2_slgcp_*

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Netlist and constraints
export VERILOG_FILES = $(TRU_BUILD)/synth/tru.v
export SYNTH_NETLIST_FILES = $(TRU_BUILD)/synth/tru.v
export SDC_FILE = $(TRU_ROOT)/constraints/sg13g2/func.sdc
export TRU_SDC = $(SDC_FILE)
export TRU_SCAN_FREE = 1
export LAYER_PARASITICS_FILE = $(TRU_ROOT)/flow/sg13g2/rc.tcl

# Floorplan
# The outline frozen with the RTL: a 1.5:1 core, wide along the data flow, sized for 58% of its
# area in the cells that the floorplan holds, on the row and track grid
export DIE_AREA = 0 0 1089.63 733.125
export CORE_AREA = 10.08 11.34 1079.52 721.98
export MAKE_TRACKS = $(TRU_ROOT)/flow/sg13g2/tracks.tcl
export FOOTPRINT_TCL = $(TRU_ROOT)/flow/common/pins.tcl
# The pin script runs as a footprint hook, which would also load the pad views; the block has no pads
export LOAD_ADDITIONAL_FILES = 0
export TRU_PIN_LAYERS = Metal3 Metal2
export POST_FLOORPLAN_TCL = $(TRU_ROOT)/flow/sg13g2/floorplan.tcl
export PDN_TCL = $(TRU_ROOT)/flow/sg13g2/pdn.tcl

# Placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(TRU_ROOT)/flow/common/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(TRU_ROOT)/flow/sg13g2/place.tcl

# Spare cells: 24 clusters of 13 gates and 2 flops, each input on a tie cell of its own
export TRU_SPARE_GRID = 6 4
export TRU_SPARE_CELLS = sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_xor2_1 1 \
                         sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_buf_1 1 sg13g2_dfrbpq_1 2
export TRU_SPARE_TIE = sg13g2_tielo
export TRU_SPARE_CLOCK = u_gate_fe.u_icg
export TRU_SPARE_TIE_PIN = L_LO

# Clock tree
# Liberty's fanout limit of 8 binds the tree's leaves, and the root needs a buffer distance.
# The tree builder takes no distance under 40 rows (151 um).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 160 -max_skew 0.2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TRU_ROOT)/flow/common/post_cts.tcl

# Repair
# Sign-off's extraction at the slow corner read the lane 1 select 0.17 ns worse than the
# estimate after global routing, so setup repair stops only 0.2 ns clear of the clock.
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.2

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(TRU_ROOT)/flow/sg13g2/route.tcl
export SKIP_REPORT_METRICS = 1
