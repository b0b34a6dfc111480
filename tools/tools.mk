# Command lines of synthesis, place and route, simulation and equivalence checking.
# The Makefile calls these by variable only.

LAYPNR := /usr/local/bin/laypnr

# Synthesis: $(call synthesize,KIT,OUT_DIR,SDC,RTL_FILES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(4) > $(2).log 2>&1

# Stages of the layout flow: $(call flow,KIT,TARGETS)
# The flow's do- targets do not depend on each other, so they run in order even under make -j.
flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/flow \
	TRU_ROOT=$(ROOT) TRU_BUILD=$(BUILD)/$(1) NUM_CORES=$(THREADS) \
	OPENROAD_EXE=$(LAYPNR) $(2)

# A saved stage as DEF and netlist: $(call layout_out,ODB,DEF,NETLIST)
layout_out = TRU_ODB=$(1) TRU_DEF=$(2) TRU_VERILOG=$(3) $(LAYPNR) -no_init -exit scripts/write_layout.tcl > $(2).log 2>&1

# Hand-off views of a routed database, the Liberty of one corner and the SDC of one mode:
# $(call views,ODB,OUT_DIR,SDC,LIBS,RCX_RULES), $(call view_lib,ODB,OUT_DIR,SDC,LIBS,CORNER) and
# $(call view_sdc,ODB,OUT_DIR,SDC,LIBS,MODE)
views = TRU_ODB=$(1) TRU_OUT=$(2) TRU_SDC=$(3) TRU_LIBS="$(strip $(4))" TRU_RCX=$(5) \
	$(LAYPNR) -no_init -exit $(ROOT)/scripts/write_views.tcl > $(2)/views.log 2>&1
view_lib = TRU_ODB=$(1) TRU_OUT=$(2) TRU_SDC=$(3) TRU_LIBS="$(strip $(4))" TRU_CORNER=$(5) \
	$(LAYPNR) -no_init -exit $(ROOT)/scripts/write_views.tcl > $(2)/$(5).log 2>&1
view_sdc = TRU_ODB=$(1) TRU_OUT=$(2) TRU_SDC=$(3) TRU_LIBS="$(strip $(4))" TRU_MODE=$(5) \
	$(LAYPNR) -no_init -exit $(ROOT)/scripts/write_views.tcl > $(2)/$(5).log 2>&1

# A report script of OpenROAD commands on a routed database, its settings in the environment:
# $(call layout_report,SCRIPT,LOG)
layout_report = $(LAYPNR) -no_init -exit $(1) > $(2) 2>&1

# Port register report of a database, printed after its log: $(call port_registers,KIT,ODB,SPEF,LIBS,REPORT)
# OpenROAD itself can't read the router's databases, so the router runs the script.
port_registers = (TRU_KIT=$(1) TRU_ODB=$(2) TRU_SPEF=$(3) TRU_LIBS="$(strip $(4))" \
	$(LAYPNR) -no_init -exit scripts/port_registers.tcl > $(5) 2>&1; code=$$?; sed -n '/^Port registers of/,$$p' $(5); exit $$code)

# Equivalence of a netlist with the RTL, guided by the stages of its synthesis: $(call equivalence,KIT,DIR,NETLIST,RTL_FILES)
equivalence = tools/equivalence.sh $(2) $(3) $(BUILD)/$(1)/synth/stages $(subst ',,$(EQ_LIBS_$(1))) -- $(4)

# Simulation of the testbench: $(call simulate,FILE_LIST,SEED)
simulate = poppy sim -f $(1) --top tru_tb --seed $(2)

# Hold buffers of a routed database with the hold path each serves:
# $(call hold_dump,ODB,SDC,SPEF,SLOW_LIBS,FAST_LIBS,SCAN_PINS,OUT_DIR)
hold_dump = TRU_ODB=$(1) TRU_SDC=$(2) TRU_SPEF=$(3) TRU_LIBS_SLOW="$(strip $(4))" TRU_LIBS_FAST="$(strip $(5))" \
	TRU_SCAN_PINS="$(6)" TRU_HOLD_PATTERN='hold*' TRU_OUT=$(7) \
	$(LAYPNR) -no_init -exit $(ROOT)/scripts/hold_buffers/dump.tcl > $(7)/dump.log 2>&1
