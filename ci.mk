# Continuous integration and the full sign-off of both levels
.PHONY: ci ci-function ci-function-lane ci-function-top ci-layout ci-layout-lane ci-layout-top ci-early ci-sealed \
	ci-checks ci-equivalence signoff signoff-lane signoff-top report-final-lane

CI_OUT := $(BUILD_ROOT)/ci
SIGNOFF ?= signoff
FUNCTION_GROUPS ?= lock,design,bench,coverage,mutants
SEALED_GROUPS ?= lock,placement,macros,grid,routing
LANE_DRC := $(BUILD_ROOT)/tpf_lane/reports/asap7/tpf_lane/base/5_route_drc.rpt
TOP_DRC := $(BUILD_ROOT)/tpf_top/reports/asap7/tpf_top/base/5_route_drc.rpt

# Function groups of each level beside the layout, then the checks of what the layouts built. The layout comes
# first among the three, so that it holds one of the slots from the start.
ci:
	$(MAKE) -j3 ci-layout ci-function-lane ci-function-top
	$(MAKE) ci-early
	$(MAKE) ci-sealed
	$(MAKE) ci-checks
	$(MAKE) ci-equivalence

ci-function: ci-function-lane ci-function-top

ci-function-lane:
	$(SIGNOFF) run signoff/tpf_lane.toml --only $(FUNCTION_GROUPS) --out $(CI_OUT)/function_lane

ci-function-top:
	$(SIGNOFF) run signoff/tpf_top.toml --only $(FUNCTION_GROUPS) --out $(CI_OUT)/function_top

# Each level at full size through detailed routing, GDS and its final reports at both corners
ci-layout: ci-layout-lane ci-layout-top

ci-layout-lane:
	$(MAKE) synth-lane
	$(MAKE) floorplan-lane
	$(MAKE) place-lane
	$(MAKE) cts-lane
	$(MAKE) grt-lane
	$(MAKE) route-lane
	$(MAKE) finish-lane
	$(MAKE) eco-lane
	$(MAKE) views-lane
	$(MAKE) report-final-lane
	tclsh scripts/check_flow_end.tcl tpf_lane $(BUILD_ROOT)/tpf_lane $(LANE_DRC) signoff/pending

ci-layout-top: ci-layout-lane
	$(MAKE) synth-top
	$(MAKE) floorplan-top
	$(MAKE) place-top
	$(MAKE) cts-top
	$(MAKE) grt-top
	$(MAKE) route-top
	$(MAKE) finish-top
	$(MAKE) eco-top
	$(MAKE) report-final-top
	tclsh scripts/check_flow_end.tcl tpf_top $(BUILD_ROOT)/tpf_top $(TOP_DRC) signoff/pending

report-final-lane:
	$(call report,tpf_lane,6_final,slow)
	$(call report,tpf_lane,6_final,fast)

# Constraints and taps of each placed level, and the routed levels' legality, grid and routing
ci-early:
	$(SIGNOFF) run signoff/tpf_lane.toml --early $(call level_results,tpf_lane)/placed.def --out $(CI_OUT)/early_lane
	$(SIGNOFF) run signoff/tpf_top.toml --early $(call level_results,tpf_top)/placed.def --out $(CI_OUT)/early_top

ci-sealed:
	$(SIGNOFF) run signoff/tpf_lane.toml --only $(SEALED_GROUPS) --out $(CI_OUT)/sealed_lane
	$(SIGNOFF) run signoff/tpf_top.toml --only $(SEALED_GROUPS) --out $(CI_OUT)/sealed_top

# The project's own checks of floorplan, routing layers, scan chains and flavours, the scan shift simulation,
# flat timing and the lane bench at ENGINES = 4, each also seen to fail on a bad input. A check that fails passes here only while
# signoff/pending lists its key.
define own_check
	$(MAKE) --no-print-directory -f $(2) $(3) || \
		{ grep -q '^$(1)[[:space:]]' signoff/pending && echo "$(1): fails, and signoff/pending lists it"; }
endef

ci-checks:
	$(call own_check,floorplan_lane,scripts/checks.mk,check-floorplan-lane)
	$(call own_check,floorplan_top,scripts/checks.mk,check-floorplan-top)
	$(call own_check,routing_lane,scripts/checks.mk,check-routing-lane)
	$(call own_check,routing_top,scripts/checks.mk,check-routing-top)
	$(call own_check,scan_lane,scripts/checks.mk,check-scan-lane)
	$(call own_check,scan_top,scripts/checks.mk,check-scan-top)
	$(call own_check,slvt_lane,scripts/checks.mk,check-slvt-lane)
	$(call own_check,slvt_top,scripts/checks.mk,check-slvt-top)
	$(call own_check,spares_lane,scripts/checks.mk,check-spares-lane)
	$(call own_check,spares_top,scripts/checks.mk,check-spares-top)
	$(call own_check,scan_shift,scripts/scan_shift.mk,scan-shift-lane scan-shift-top)
	$(call own_check,flat_timing,scripts/flat_timing.mk,flat-timing)
	$(call own_check,engines,tools/engines.mk,check-engines)
	$(MAKE) -f scripts/checks.mk check-bad-inputs
	@if $(MAKE) --no-print-directory -f tools/engines.mk check-engines ENGINES=2 \
		ENGINES_WORK=$(BUILD_ROOT)/engines_bad > /dev/null 2>&1; then \
		echo "check-engines passed a lane copy that nothing changed"; exit 1; \
	else echo "check-engines rejects a lane copy that nothing changed"; fi
	$(MAKE) -f scripts/scan_shift.mk scan-shift-cut
	$(MAKE) -f scripts/flat_timing.mk flat-timing-bad

# The last netlist of each flow against the RTL, and a changed netlist that must be rejected
ci-equivalence:
	$(MAKE) equivalence-lane
	$(MAKE) equivalence-top

# Both levels rebuilt from a clean checkout to GDS, then one whole sign-off run of each and the project's checks,
# the routed clock check among them.
# A release run passes SIGNOFF_ARGS=--record, which writes runs/signoff.csv for later runs to be compared with.
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) clean-lane clean-top
	$(MAKE) ci-layout
	$(MAKE) signoff-lane
	$(MAKE) signoff-top
	$(MAKE) ci-checks
	$(call own_check,clocks_routed,scripts/checks.mk,-j2 check-clocks-routed)

signoff-lane:
	$(SIGNOFF) run signoff/tpf_lane.toml $(SIGNOFF_ARGS)

signoff-top:
	$(SIGNOFF) run signoff/tpf_top.toml $(SIGNOFF_ARGS)
