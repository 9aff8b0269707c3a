# Continuous integration and the full sign-off of both levels
.PHONY: ci ci-function ci-function-lane ci-function-top ci-function-range-rounding ci-layout ci-layout-lane \
	ci-layout-top ci-layout-range-rounding ci-early ci-sealed ci-checks eco-checks-range-rounding ci-equivalence \
	equivalence-range-rounding signoff signoff-lane signoff-top signoff-range-rounding report-final-lane

CI_OUT := $(BUILD_ROOT)/ci
SIGNOFF ?= signoff
FUNCTION_GROUPS ?= lock,design,bench,coverage,mutants
SEALED_GROUPS ?= lock,placement,macros,grid,routing
LANE_DRC := $(BUILD_ROOT)/tpf_lane/reports/asap7/tpf_lane/base/5_route_drc.rpt
TOP_DRC := $(BUILD_ROOT)/tpf_top/reports/asap7/tpf_top/base/5_route_drc.rpt

# Function groups of each level and of the ECO beside the layout, then the ECO's layout and the checks of what
# the layouts built. The layout comes first among the four, so that it holds one of the three slots from the
# start. The ECO's layout waits for the function groups, because its synthesis copies the patched sources afresh
# while the ECO's function groups read them, and its make call takes the top as built (-o), since ci-layout-top
# would otherwise run again.
ci:
	$(MAKE) -j3 ci-layout ci-function-lane ci-function-top ci-function-range-rounding
	$(MAKE) -o ci-layout-top ci-layout-range-rounding
	$(MAKE) ci-early
	$(MAKE) ci-sealed
	$(MAKE) ci-checks
	$(MAKE) eco-checks-range-rounding
	$(MAKE) ci-equivalence
	$(MAKE) equivalence-range-rounding

ci-function: ci-function-lane ci-function-top ci-function-range-rounding

ci-function-lane:
	$(SIGNOFF) run signoff/tpf_lane.toml --only $(FUNCTION_GROUPS) --out $(CI_OUT)/function_lane

ci-function-top:
	$(SIGNOFF) run signoff/tpf_top.toml --only $(FUNCTION_GROUPS) --out $(CI_OUT)/function_top

ci-function-range-rounding:
	$(MAKE) eco-source-range-rounding
	$(SIGNOFF) run signoff/tpf_top_range_rounding.toml --only $(FUNCTION_GROUPS) --out $(CI_OUT)/function_range_rounding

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

# Range rounding on the released top's routed database
ci-layout-range-rounding: ci-layout-top
	$(MAKE) synth-range-rounding
	$(MAKE) patch-range-rounding
	$(MAKE) eco-range-rounding
	$(MAKE) report-range-rounding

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

# The project's own checks of floorplan, routing layers, scan chains and flavours, the scan shift simulation
# and flat timing, each also seen to fail on a bad input. A check that fails passes here only while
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
	$(call own_check,scan_shift,scripts/scan_shift.mk,scan-shift-lane scan-shift-top)
	$(call own_check,flat_timing,scripts/flat_timing.mk,flat-timing)
	$(MAKE) -f scripts/checks.mk check-bad-inputs
	$(MAKE) -f scripts/scan_shift.mk scan-shift-cut
	$(MAKE) -f scripts/flat_timing.mk flat-timing-bad

# The same checks and the routed clock check on the ECO's top as its variant left it, beside the released lanes.
# Each writes to a folder of its own, so that the released top's results stay, and has a key of its own, so that
# a pending row of one design never covers the other.
ECO_RANGE_CHECK_INPUTS = CHECK_WORK=$(BUILD_ROOT)/checks/range_rounding TOP_RESULTS=$(ECO_RANGE_RESULTS) \
	TOP_DEF=$(ECO_RANGE_RESULTS)/6_final.def
ECO_RANGE_SCAN_INPUTS = SCAN_WORK=$(BUILD_ROOT)/scansim/range_rounding SCAN_TOP_NETLIST=$(ECO_RANGE_RESULTS)/6_final.v
ECO_RANGE_FLAT_INPUTS = FLAT_WORK=$(BUILD_ROOT)/flat/range_rounding FLAT_TOP_RESULTS=$(ECO_RANGE_RESULTS) \
	FLAT_TOP_VARS=$(ECO_RANGE_OBJECTS)/vars.sh

eco-checks-range-rounding:
	$(call own_check,floorplan_range_rounding,scripts/checks.mk,check-floorplan-top $(ECO_RANGE_CHECK_INPUTS))
	$(call own_check,routing_range_rounding,scripts/checks.mk,check-routing-top $(ECO_RANGE_CHECK_INPUTS))
	$(call own_check,scan_range_rounding,scripts/checks.mk,check-scan-top $(ECO_RANGE_CHECK_INPUTS))
	$(call own_check,slvt_range_rounding,scripts/checks.mk,check-slvt-top $(ECO_RANGE_CHECK_INPUTS))
	$(call own_check,scan_shift_range_rounding,scripts/scan_shift.mk,scan-shift-top $(ECO_RANGE_SCAN_INPUTS))
	$(call own_check,flat_timing_range_rounding,scripts/flat_timing.mk,flat-timing $(ECO_RANGE_FLAT_INPUTS))
	$(call own_check,clocks_routed_range_rounding,scripts/checks.mk,-j2 check-clocks-routed $(ECO_RANGE_CHECK_INPUTS))

# The last netlist of each flow against the RTL, and a changed netlist that must be rejected
ci-equivalence:
	$(MAKE) equivalence-lane
	$(MAKE) equivalence-top

# The ECO's final netlist against the patched sources, with their synthesis for hints, then the same netlist with
# the gate in front of a band buffer SRAM's enable changed, and release 1.2's netlist, both of which must be
# rejected. A changed gate of the ECO's own
# rounding logic ended with no answer (exit 2), not a counterexample: its effect reaches the ports only through
# registers, and with no reset named the search found no trace to them.
ECO_RANGE_NETLIST ?= $(ECO_RANGE_RESULTS)/6_final.odb
ECO_RANGE_VARS ?= $(ECO_RANGE_OBJECTS)/vars.sh
ECO_RANGE_STAGES ?= $(ECO_RANGE_WORK)/synth/stages
ECO_RANGE_DESIGN ?= designs/tpf_top_range_rounding.json

equivalence-range-rounding:
	$(call variant_equivalence,tpf_top,range_rounding,$(ECO_RANGE_NETLIST),$(ECO_RANGE_VARS),$(ECO_RANGE_STAGES),\
		tpf_lane,$(ECO_RANGE_DESIGN))
	$(call variant_rejection,tpf_top,range_rounding,$(ECO_RANGE_NETLIST),$(ECO_RANGE_VARS),$(ECO_RANGE_STAGES),\
		tpf_lane,$(ECO_RANGE_DESIGN),\
		--driver-of 'u_band_buffer\.g_sram\[0\]\.u_sram/u_macro:ce_in')
	$(call variant_must_fail,tpf_top,range_rounding,$(call level_results,tpf_top)/6_final.odb,$(ECO_RANGE_VARS),\
		$(ECO_RANGE_STAGES),tpf_lane,$(ECO_RANGE_DESIGN),released-range_rounding)

# Every level rebuilt from a clean checkout to GDS with the ECO on the top, then one whole sign-off run of the
# lane and one of the ECO's top, and the project's checks of both tops, the ECO's routed clock check among them.
# The released top keeps its own run in signoff-top. A release run passes SIGNOFF_ARGS=--record, which writes
# runs/signoff.csv for later runs to be compared with.
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) clean-lane clean-top
	$(MAKE) ci-layout ci-layout-range-rounding
	$(MAKE) signoff-lane
	$(MAKE) signoff-range-rounding
	$(MAKE) ci-checks
	$(MAKE) eco-checks-range-rounding

signoff-lane:
	$(SIGNOFF) run signoff/tpf_lane.toml $(SIGNOFF_ARGS)

signoff-top:
	$(SIGNOFF) run signoff/tpf_top.toml $(SIGNOFF_ARGS)

signoff-range-rounding:
	$(SIGNOFF) run signoff/tpf_top_range_rounding.toml $(SIGNOFF_ARGS)
