# Command lines of synthesis, place and route, simulation and equivalence checking.
# The Makefile calls these by variable only.

LAYPNR := /usr/local/bin/laypnr

# Synthesis: $(call synthesize,KIT,OUT_DIR,SDC,RTL_FILES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(4) > $(2).log 2>&1

# Stages of the layout flow: $(call flow,KIT,TARGETS)
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/flow \
	TRU_ROOT=$(ROOT) TRU_BUILD=$(BUILD)/$(1) NUM_CORES=$(THREADS) \
	OPENROAD_EXE=$(LAYPNR) $(2)

# A saved stage as DEF and netlist: $(call layout_out,ODB,DEF,NETLIST)
layout_out = TRU_ODB=$(1) TRU_DEF=$(2) TRU_VERILOG=$(3) $(LAYPNR) -no_init -exit scripts/write_layout.tcl > $(2).log 2>&1

# Equivalence of a netlist with the RTL: $(call equivalence,KIT,DIR,NETLIST,RTL_FILES)
# The scan outputs are taken off both sides and scan_en is held low, as in functional use.
equivalence = rm -rf $(2) && mkdir -p $(2)/in && \
	gatesyn ref --top tru --remove-port scan_out -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1 && \
	sed -e '/^\s*output\s.*scan_out/d' $(3) > $(2)/in/net.v && \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'tru'" \
	  "verilog_design2_top: 'tru'" \
	  "liberty_files: [$(EQ_LIBS_$(1))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'aclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "budget_wall_s: 1200" > $(2)/job.yaml && \
	cd $(realpath $(2)) && eqcheck --config job.yaml > eqcheck.log 2>&1

# Simulation of the testbench: $(call simulate,FILE_LIST,SEED)
simulate = poppy sim -f $(1) --top tru_tb --seed $(2)
