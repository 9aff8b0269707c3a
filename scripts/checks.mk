# Floorplan, scan, cell and clock checks of the placed levels
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CHECK_OPENROAD ?= openroad
CHECK_TIMER ?= sta
CHECK_WORK ?= build/checks
LANE_WORK ?= build/tpf_lane
TOP_WORK ?= build/tpf_top
LANE_RESULTS ?= $(LANE_WORK)/results/asap7/tpf_lane/base
TOP_RESULTS ?= $(TOP_WORK)/results/asap7/tpf_top/base

LANE_DEF ?= $(LANE_RESULTS)/placed.def
LANE_START_DEF ?= $(LANE_RESULTS)/2_floorplan.def
LANE_ROUTED_DEF ?= $(LANE_RESULTS)/6_final.def
TOP_ROUTED_DEF ?= $(TOP_RESULTS)/6_final.def
LANE_CTS_DEF ?= $(LANE_RESULTS)/4_cts.def
TOP_CTS_DEF ?= $(TOP_RESULTS)/4_1_cts.def
TOP_DEF ?= $(TOP_RESULTS)/placed.def
LANE_LEF ?= build/tpf_lane/views/tpf_lane.lef
LANE_FLOW_CONFIG ?= flow/tpf_lane/config.mk
TOP_FLOW_CONFIG ?= flow/tpf_top/config.mk
LANE_SLVT_DESIGN ?= $(LANE_DEF)
TOP_SLVT_DESIGN ?= $(TOP_DEF)
CLOCK_SDC ?= constraints/tpf_top/func.sdc
LANE_SDC ?= constraints/tpf_lane/lane.sdc
# The top's trunk and H-tree run on a wide M6 and M7 rule, far less resistive than the flow's default clock wire
TOP_CLOCK_WIRE_LAYER ?= M6

# Netlists and parasitics for the clock check. Left empty, they are written from the DEFs with the clock trees,
# with wire parasitics estimated from placement.
CLOCK_LANE_DEF ?= $(LANE_CTS_DEF)
CLOCK_TOP_DEF ?= $(TOP_CTS_DEF)
LANE_NETLIST ?=
TOP_NETLIST ?=
LANE_SPEF ?=
TOP_SPEF ?=

run_openroad = $(CHECK_OPENROAD) -no_init -no_splash -exit
check_log = $(CHECK_WORK)/logs

.PHONY: checks-lane checks-top
checks-lane: check-floorplan-lane check-routing-lane check-scan-lane check-slvt-lane check-flow-end-lane
checks-top: check-floorplan-top check-routing-top check-scan-top check-slvt-top check-flow-end-top

.PHONY: check-floorplan-lane check-floorplan-top check-routing-lane check-routing-top check-scan-lane check-scan-top \
	check-slvt-lane check-slvt-top check-flow-end-lane check-flow-end-top check-clocks check-clocks-ss check-clocks-ff \
	check-bad-inputs

# Each check keeps its whole log, and shows its tables and verdict without the tools' own messages.
define run_check
	@mkdir -p $(check_log)
	@$(2) > $(check_log)/$(1).log 2>&1; status=$$?; log=$(check_log)/$(1).log; \
	awk '/^(layout: |netlist: |corner |parasitics of )/{shown = 1} shown && !/^(\[|Warning)/' $$log; \
	if grep -q '^CHECK $(1) PASS' $$log && [ $$status -eq 0 ]; then exit 0; fi; \
	grep -Eq '^(layout: |netlist: |corner |parasitics of )' $$log || grep '^CHECK $(1) FAIL' $$log; \
	grep -q '^CHECK $(1) FAIL' $$log || echo "CHECK $(1) FAIL: stopped without a verdict (exit $$status), see $$log"; \
	exit 1
endef

check-floorplan-lane:
	$(call run_check,floorplan_lane,CHECK_LEVEL=lane FLOORPLAN_DEF=$(LANE_DEF) FLOORPLAN_START_DEF=$(LANE_START_DEF) \
		FLOW_CONFIG=$(LANE_FLOW_CONFIG) $(run_openroad) scripts/check_floorplan.tcl)

check-floorplan-top:
	$(call run_check,floorplan_top,CHECK_LEVEL=top FLOORPLAN_DEF=$(TOP_DEF) FLOW_CONFIG=$(TOP_FLOW_CONFIG) \
		LANE_LEF=$(LANE_LEF) $(run_openroad) scripts/check_floorplan.tcl)

check-routing-lane:
	$(call run_check,routing_lane,CHECK_LEVEL=lane FLOORPLAN_PARTS=routing FLOORPLAN_DEF=$(LANE_ROUTED_DEF) \
		FLOW_CONFIG=$(LANE_FLOW_CONFIG) $(run_openroad) scripts/check_floorplan.tcl)

check-routing-top:
	$(call run_check,routing_top,CHECK_LEVEL=top FLOORPLAN_PARTS=routing FLOORPLAN_DEF=$(TOP_ROUTED_DEF) \
		FLOW_CONFIG=$(TOP_FLOW_CONFIG) LANE_LEF=$(LANE_LEF) $(run_openroad) scripts/check_floorplan.tcl)

check-scan-lane:
	$(call run_check,scan_lane,CHECK_LEVEL=lane SCAN_DEF=$(LANE_DEF) $(run_openroad) scripts/check_scan.tcl)

check-scan-top:
	$(call run_check,scan_top,CHECK_LEVEL=top SCAN_DEF=$(TOP_DEF) LANE_LEF=$(LANE_LEF) \
		$(run_openroad) scripts/check_scan.tcl)

check-slvt-lane:
	$(call run_check,slvt_lane,CHECK_LEVEL=lane SLVT_DESIGN=$(LANE_SLVT_DESIGN) $(run_openroad) scripts/check_slvt.tcl)

check-slvt-top:
	$(call run_check,slvt_top,CHECK_LEVEL=top SLVT_DESIGN=$(TOP_SLVT_DESIGN) LANE_LEF=$(LANE_LEF) \
		$(run_openroad) scripts/check_slvt.tcl)

# Router DRC and final slack of a level, against the list of open items
PENDING ?= signoff/pending
LANE_DRC_REPORT ?= $(LANE_WORK)/reports/asap7/tpf_lane/base/5_route_drc.rpt
TOP_DRC_REPORT ?= $(TOP_WORK)/reports/asap7/tpf_top/base/5_route_drc.rpt

check-flow-end-lane:
	$(call run_check,flow_end_lane,tclsh scripts/check_flow_end.tcl lane $(LANE_WORK) $(LANE_DRC_REPORT) $(PENDING))

check-flow-end-top:
	$(call run_check,flow_end_top,tclsh scripts/check_flow_end.tcl top $(TOP_WORK) $(TOP_DRC_REPORT) $(PENDING))

# Clock check inputs
ifeq ($(strip $(LANE_NETLIST)$(LANE_SPEF)),)
CLOCK_LANE_NETLIST := $(CHECK_WORK)/tpf_lane/clock_tree.v
CLOCK_LANE_SPEF := $(CHECK_WORK)/tpf_lane/clock_tree.spef
CLOCK_ESTIMATED := 1
$(CLOCK_LANE_SPEF): $(CLOCK_LANE_DEF)
	$(call run_check,parasitics_lane,PARASITICS_NAME=parasitics_lane PARASITICS_SDC=$(LANE_SDC) \
		PARASITICS_DEF=$(CLOCK_LANE_DEF) PARASITICS_SPEF=$(CLOCK_LANE_SPEF) \
		PARASITICS_NETLIST=$(CLOCK_LANE_NETLIST) $(run_openroad) scripts/estimate_parasitics.tcl)
else
CLOCK_LANE_NETLIST := $(LANE_NETLIST)
CLOCK_LANE_SPEF := $(LANE_SPEF)
given_inputs += $(LANE_NETLIST) $(LANE_SPEF)
endif
ifeq ($(strip $(TOP_NETLIST)$(TOP_SPEF)),)
CLOCK_TOP_NETLIST := $(CHECK_WORK)/tpf_top/clock_tree.v
CLOCK_TOP_SPEF := $(CHECK_WORK)/tpf_top/clock_tree.spef
CLOCK_ESTIMATED := 1
$(CLOCK_TOP_SPEF): $(CLOCK_TOP_DEF) $(LANE_LEF)
	$(call run_check,parasitics_top,PARASITICS_NAME=parasitics_top PARASITICS_SDC=$(CLOCK_SDC) \
		CLOCK_WIRE_LAYER=$(TOP_CLOCK_WIRE_LAYER) PARASITICS_DEF=$(CLOCK_TOP_DEF) PARASITICS_SPEF=$(CLOCK_TOP_SPEF) \
		LANE_LEF=$(LANE_LEF) \
		PARASITICS_NETLIST=$(CLOCK_TOP_NETLIST) $(run_openroad) scripts/estimate_parasitics.tcl)
else
CLOCK_TOP_NETLIST := $(TOP_NETLIST)
CLOCK_TOP_SPEF := $(TOP_SPEF)
given_inputs += $(TOP_NETLIST) $(TOP_SPEF)
endif
CLOCK_ESTIMATED ?= 0

clock_inputs = TOP_NETLIST=$(CLOCK_TOP_NETLIST) LANE_NETLIST=$(CLOCK_LANE_NETLIST) TOP_SPEF=$(CLOCK_TOP_SPEF) \
	LANE_SPEF=$(CLOCK_LANE_SPEF) CLOCK_SDC=$(CLOCK_SDC) PARASITICS_ESTIMATED=$(CLOCK_ESTIMATED)

check-clocks-ss: $(CLOCK_LANE_SPEF) $(CLOCK_TOP_SPEF) $(given_inputs)
	$(call run_check,clocks_ss,CLOCK_CORNER=SS $(clock_inputs) $(CHECK_TIMER) -no_init -exit scripts/check_clocks.tcl)

check-clocks-ff: $(CLOCK_LANE_SPEF) $(CLOCK_TOP_SPEF) $(given_inputs)
	$(call run_check,clocks_ff,CLOCK_CORNER=FF $(clock_inputs) $(CHECK_TIMER) -no_init -exit scripts/check_clocks.tcl)

check-clocks: check-clocks-ss check-clocks-ff

# The same check on the routed levels with their extracted parasitics
.PHONY: check-clocks-routed
check-clocks-routed:
	$(MAKE) --no-print-directory -f scripts/checks.mk check-clocks CHECK_WORK=$(CHECK_WORK)/routed \
		LANE_NETLIST=$(LANE_RESULTS)/6_final.v LANE_SPEF=$(LANE_RESULTS)/6_final.spef \
		TOP_NETLIST=$(TOP_RESULTS)/6_final.v TOP_SPEF=$(TOP_RESULTS)/6_final.spef

# Every check must fail on its own bad input, for the reason that the input was made to show
check-bad-inputs: $(LANE_DEF) $(LANE_ROUTED_DEF) $(LANE_CTS_DEF) $(LANE_LEF) $(TOP_DEF) $(TOP_CTS_DEF)
	LANE_DEF=$(LANE_DEF) LANE_ROUTED_DEF=$(LANE_ROUTED_DEF) LANE_CTS_DEF=$(LANE_CTS_DEF) LANE_LEF=$(LANE_LEF) \
		TOP_DEF=$(TOP_DEF) TOP_CTS_DEF=$(TOP_CTS_DEF) CASES_WORK=$(CHECK_WORK)/cases bash tests/cases/run_cases.sh

# Layouts, netlists and parasitics are made by the flows, never here: a missing one stops the check that needs it
$(sort $(LANE_DEF) $(LANE_ROUTED_DEF) $(LANE_CTS_DEF) $(LANE_LEF) $(TOP_DEF) $(TOP_CTS_DEF) $(CLOCK_LANE_DEF) \
	$(CLOCK_TOP_DEF) $(given_inputs)):
	@echo "CHECK inputs FAIL: no file $@, which the flow builds"; exit 1
