# ASAP7 build of tru; TRU_ROOT and TRU_BUILD come from the top Makefile

export DESIGN_NAME = tru
export DESIGN_NICKNAME = tru
export PLATFORM = asap7

# Cells
# LVT is the base threshold; SLVT stands on paths that synthesis or repair could not close in LVT.
# Flops stay on the cells that have a scan twin, and scan flops and clock gates are placed only by our own scripts.
# Repair at the floorplan may still move a late flop to SLVT, so both thresholds have their scan twins.
export ASAP7_USE_VT = LVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* DFF*_SL
export TRU_SCAN_TWINS = DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L \
                        DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
export TRU_PORT_BUFFER = BUFx2_ASAP7_75t_L
export TRU_SCAN_PINS = SI SE QN
export TRU_CLOCK_GATE = ICGx*_ASAP7_75t_*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Netlist and constraints
export VERILOG_FILES = $(TRU_BUILD)/synth/tru.v
export SYNTH_NETLIST_FILES = $(TRU_BUILD)/synth/tru.v
export SDC_FILE = $(TRU_ROOT)/constraints/asap7/func.sdc
export TRU_SDC = $(SDC_FILE)
export TRU_SCAN_FREE = 1
# The flow reads wire values from LAYER_PARASITICS_FILE and ignores SET_RC_TCL
export LAYER_PARASITICS_FILE = $(TRU_ROOT)/flow/asap7/rc.tcl

# Floorplan
# The outline frozen with the RTL: a 1.5:1 core, wide along the data flow, sized for 60% of its
# area in synthesized cells, on the row and track grid
export DIE_AREA = 0 0 87.844 59.899
export CORE_AREA = 2.052 2.16 85.806 57.78
export FOOTPRINT_TCL = $(TRU_ROOT)/flow/common/pins.tcl
export TRU_PIN_LAYERS = M4 M5
export POST_FLOORPLAN_TCL = $(TRU_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL = $(TRU_ROOT)/flow/asap7/pdn.tcl

# Placement
export PLACE_DENSITY = 0.70
export PRE_GLOBAL_PLACE_TCL = $(TRU_ROOT)/flow/common/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(TRU_ROOT)/flow/common/global_place_post.tcl
export PRE_RESIZE_TCL = $(TRU_ROOT)/flow/asap7/port_buffers.tcl

# Spare cells: 12 clusters of 12 gates and 2 flops, each input on a tie cell of its own
export TRU_SPARE_GRID = 4 3
export TRU_SPARE_CELLS = INVx1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1 \
                         XOR2x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 DFFHQNx1_ASAP7_75t_L 2
export TRU_SPARE_TIE = TIELOx1_ASAP7_75t_L
export TRU_SPARE_CLOCK = u_gate_fe.u_icg
export TRU_SPARE_TIE_PIN = L

# Clock tree
# Port registers on gated and free branches must lie within 30 ps of the mean arrival
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TRU_ROOT)/flow/common/post_cts.tcl
# One buffer at the aclk root takes the place of hold buffers on the paths from aclk to clk
export TRU_ACLK_DELAY = BUFx4_ASAP7_75t_L 1

# Repair
# Margins in ps over sign-off's own extraction, which read 13 ps of setup and 5 ps of hold with none here
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 15

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TRU_ROOT)/flow/asap7/route.tcl
export SKIP_REPORT_METRICS = 1
