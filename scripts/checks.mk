# The project's own checks beside the sign-off command: scan shift, four-state reset, idle power,
# SLVT share and the CORDIC holding register. Simulator command lines come from tools/checks.mk.
# CHECK_STAGE=final runs them on the routed netlists. A check fails when its netlist is missing, so
# build the stage first.

BUILD ?= $(abspath build)
KITS ?= asap7 sg13g2
CHECK_STAGE ?= place
CHECKS := $(BUILD)/checks

include tools/checks.mk

# Limits of the specification
IDLE_LIMIT_PCT_asap7 := 18
IDLE_LIMIT_PCT_sg13g2 := 14
SLVT_LIMIT_PCT := 32

stage_netlist = $(if $(filter final,$(CHECK_STAGE)),$(BUILD)/$(1)/final/tru.v,$(BUILD)/$(1)/place/place.v)
stage_def = $(if $(filter final,$(CHECK_STAGE)),$(BUILD)/$(1)/final/tru.def,$(BUILD)/$(1)/place/place.def)
stage_spef = $(if $(filter final,$(CHECK_STAGE)),$(wildcard $(BUILD)/$(1)/final/tru.spef))

.PHONY: checks check-reset check-slvt check-cordic $(foreach kit,$(KITS),check-scan-$(kit) check-power-$(kit))

checks: check-reset check-slvt check-cordic $(foreach kit,$(KITS),check-scan-$(kit) check-power-$(kit))

define check_rules

check-scan-$(1):
	TRU_KIT=$(1) TRU_NETLIST=$(call stage_netlist,$(1)) TRU_OUT=$(CHECKS)/scan_$(1) \
	TRU_SIM='$(check_sim)' tclsh scripts/scan_shift/run.tcl

check-power-$(1):
	TRU_KIT=$(1) TRU_NETLIST=$(call stage_netlist,$(1)) TRU_DEF=$(call stage_def,$(1)) \
	TRU_SPEF=$(call stage_spef,$(1)) TRU_OUT=$(CHECKS)/power_$(1) TRU_LIMIT_PCT=$(IDLE_LIMIT_PCT_$(1)) \
	TRU_SIM='$(check_sim)' TRU_ACTIVITY='$(check_activity)' tclsh scripts/idle_power/run.tcl

endef

$(foreach kit,$(KITS),$(eval $(call check_rules,$(kit))))

check-reset:
	TRU_KITS='$(KITS)' $(foreach kit,$(KITS),TRU_NETLIST_$(kit)=$(call stage_netlist,$(kit))) \
	TRU_OUT=$(CHECKS)/reset TRU_SIM='$(check_sim)' tclsh scripts/reset_check/run.tcl

check-slvt:
	tclsh scripts/slvt_share.tcl $(SLVT_LIMIT_PCT) $(BUILD)/asap7/synth/tru.v $(BUILD)/asap7/place/place.v \
	  $(if $(filter final,$(CHECK_STAGE)),$(BUILD)/asap7/final/tru.v)

# RTL only, so CHECK_STAGE does not apply
check-cordic:
	TRU_OUT=$(CHECKS)/cordic TRU_SIM='$(check_sim)' tclsh scripts/cordic_hold/run.tcl
