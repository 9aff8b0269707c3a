# Equivalence of the last netlist of each level with the RTL (eqcheck), after tools/flow.mk
.PHONY: eqcheck-lane eqcheck-top

EQCHECK_THREADS ?= 4
EQCHECK_WALL ?= 3600
EQCHECK_MEMORY ?= 14
EQCHECK_WORK ?= $(BUILD_ROOT)/eqcheck

# The newest database of a level from placement on is the last netlist that its flow wrote
last_netlist = $(firstword $(shell ls -t $(addprefix $(call level_results,$(1))/,3_place.odb \
	3_6_place_repair_timing.odb 4_1_cts.odb 4_cts.odb 5_route.odb 6_final.odb) 2>/dev/null) \
	$(call level_results,$(1))/3_place.odb)

LANE_NETLIST ?= $(call last_netlist,tpf_lane)
TOP_NETLIST ?= $(call last_netlist,tpf_top)

# Flow variables (libraries) and synthesis stages (hints) of the run that made the netlist
LANE_FLOW_VARS ?= $(call level_objects,tpf_lane)/vars.sh
LANE_STAGES ?= $(call level_synth,tpf_lane)/stages
TOP_FLOW_VARS ?= $(call level_objects,tpf_top)/vars.sh
TOP_STAGES ?= $(call level_synth,tpf_top)/stages

# $(1) level, $(2) netlist, $(3) flow variables, $(4) stages, $(5) hardened blocks held as black boxes
define eqcheck
	EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_WALL=$(EQCHECK_WALL) EQCHECK_MEMORY=$(EQCHECK_MEMORY) \
	EQCHECK_BOXES="$(5)" EQCHECK_REMOVED_PORTS="scan_out" EQCHECK_CONSTANTS="scan_en=0" \
		bash tools/eqcheck/run.sh $(1) $(abspath $(2)) $(abspath $(3)) $(abspath $(4)) $(EQCHECK_WORK)/$(1)
endef

eqcheck-lane:
	$(call eqcheck,tpf_lane,$(LANE_NETLIST),$(LANE_FLOW_VARS),$(LANE_STAGES),)

eqcheck-top:
	$(call eqcheck,tpf_top,$(TOP_NETLIST),$(TOP_FLOW_VARS),$(TOP_STAGES),tpf_lane)

# Each check must fail on a netlist with one gate changed, made afresh from the one just checked
.PHONY: eqcheck-bad-lane eqcheck-bad-top

# $(1) level, $(2) the change (options of change_one_gate.py), $(3) hardened blocks
define eqcheck_bad
	mkdir -p $(EQCHECK_WORK)/bad
	python3 tests/cases/change_one_gate.py $(EQCHECK_WORK)/$(1)/in/placed.v $(EQCHECK_WORK)/bad/$(1).v.gz $(2)
	# Only a counterexample (exit 1) shows the check at work; a pass, no answer or a crash fails this target.
	status=0; EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_WALL=900 EQCHECK_MEMORY=$(EQCHECK_MEMORY) \
		EQCHECK_BOXES="$(3)" EQCHECK_REMOVED_PORTS="scan_out" EQCHECK_CONSTANTS="scan_en=0" \
		bash tools/eqcheck/run.sh $(1) $(abspath $(EQCHECK_WORK)/bad/$(1).v.gz) \
		$(abspath $(call level_objects,$(1))/vars.sh) $(abspath $(call level_synth,$(1))/stages) \
		$(EQCHECK_WORK)/bad-$(1) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "eqcheck: the changed $(1) netlist ended with $$status, not 1"; exit 1; fi
	@echo "eqcheck: the changed $(1) netlist was rejected, as it must be"
endef

eqcheck-bad-lane: eqcheck-lane
	$(call eqcheck_bad,tpf_lane,--driver-of 'u_list_port\.u_list_sram0/u_macro:ce_in',)

eqcheck-bad-top: eqcheck-top
	$(call eqcheck_bad,tpf_top,--driver-of 'u_band_buffer\.g_sram\[0\]\.u_sram/u_macro:ce_in',tpf_lane)

# Tool-neutral names for the project's Makefile: each level's proof, then the changed netlist it must reject
.PHONY: equivalence-lane equivalence-top
equivalence-lane: eqcheck-bad-lane
equivalence-top: eqcheck-bad-top
