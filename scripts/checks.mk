# Floorplan, scan, cell and clock checks of the placed levels
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CHECK_OPENROAD ?= openroad
# Layout tool that reads the final databases, which OpenROAD cannot; set in tools/checks.mk
-include tools/checks.mk
CHECK_LAYOUT ?=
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
LANE_FINAL_DB ?= $(LANE_RESULTS)/6_final.odb
TOP_FINAL_DB ?= $(TOP_RESULTS)/6_final.odb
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
run_layout = $(CHECK_LAYOUT) -no_init -no_splash -threads 1 -exit
check_log = $(CHECK_WORK)/logs

.PHONY: checks-lane checks-top
checks-lane: check-floorplan-lane check-routing-lane check-scan-lane check-slvt-lane check-spares-lane \
	check-flow-end-lane
checks-top: check-floorplan-top check-routing-top check-scan-top check-slvt-top check-spares-top check-flow-end-top

.PHONY: check-floorplan-lane check-floorplan-top check-routing-lane check-routing-top check-scan-lane check-scan-top \
	check-slvt-lane check-slvt-top check-spares-lane check-spares-top check-flow-end-lane check-flow-end-top \
	check-clocks check-clocks-ss check-clocks-ff check-bad-inputs check-bad-spares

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

# Spare groups of each routed level, and the greatest distance in um from a logic cell to its nearest group, as
# the specification gives them (Spare cells)
SPARE_GROUPS_LANE ?= 35
SPARE_GROUPS_TOP ?= 37
SPARE_DISTANCE_LANE ?= 30
SPARE_DISTANCE_TOP ?= 240

# The layout tool lists the spares' dont_touch flags from the final database first, then the check reads that
# list beside the DEF. $(1) is the level, $(2) the DEF, $(3) the database and $(4) the suffix of the level's limits.
spare_list = $(CHECK_WORK)/spares_$(1)/dont_touch
spare_check = rm -f $(spare_list).txt; mkdir -p $(CHECK_WORK)/spares_$(1); \
	CHECK_LEVEL=$(1) SPARE_DB=$(3) SPARE_FLAGS_OUT=$(spare_list).txt \
	$(run_layout) scripts/check_spares.tcl > $(spare_list).log 2>&1; \
	CHECK_LEVEL=$(1) SPARE_DEF=$(2) SPARE_DB=$(3) SPARE_FLAGS=$(spare_list).txt SPARE_GROUPS=$(SPARE_GROUPS_$(4)) \
	SPARE_DISTANCE=$(SPARE_DISTANCE_$(4)) LANE_LEF=$(LANE_LEF) $(run_openroad) scripts/check_spares.tcl

check-spares-lane:
	$(call run_check,spares_lane,$(call spare_check,lane,$(LANE_ROUTED_DEF),$(LANE_FINAL_DB),LANE))

check-spares-top:
	$(call run_check,spares_top,$(call spare_check,top,$(TOP_ROUTED_DEF),$(TOP_FINAL_DB),TOP))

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
check-bad-inputs: $(LANE_DEF) $(LANE_ROUTED_DEF) $(LANE_CTS_DEF) $(LANE_LEF) $(TOP_DEF) $(TOP_CTS_DEF) $(LANE_FINAL_DB)
	LANE_DEF=$(LANE_DEF) LANE_ROUTED_DEF=$(LANE_ROUTED_DEF) LANE_CTS_DEF=$(LANE_CTS_DEF) LANE_LEF=$(LANE_LEF) \
		TOP_DEF=$(TOP_DEF) TOP_CTS_DEF=$(TOP_CTS_DEF) CASES_WORK=$(CHECK_WORK)/cases bash tests/cases/run_cases.sh; \
		status=$$?; $(MAKE) --no-print-directory -f scripts/checks.mk check-bad-spares || status=1; exit $$status

# Bad inputs of the spare check, made from the lane's final DEF and database: a spare input moved to a functional
# net, a group without its xor2_s, and a database with the dont_touch flags of a gate and a flop swapped
spare_cases = $(CHECK_WORK)/spare_cases

# $(1) is the case, $(2) what its verdict must say and $(3) its inputs
define spare_case
	@if $(MAKE) --no-print-directory -f scripts/checks.mk check-spares-lane CHECK_WORK=$(spare_cases)/$(1) $(3) \
		> $(spare_cases)/$(1).out 2>&1; then echo "case $(1): the check passed, it must fail"; exit 1; fi; \
	if grep -Eq '^CHECK spares_lane FAIL:.*$(2)' $(spare_cases)/$(1).out; then \
		echo "case $(1): $$(grep -m1 '^CHECK spares_lane FAIL' $(spare_cases)/$(1).out | cut -c1-200)"; \
	else echo "case $(1): failed without '$(2)'"; grep '^CHECK' $(spare_cases)/$(1).out | head -3; exit 1; fi
endef

check-bad-spares: $(LANE_ROUTED_DEF) $(LANE_FINAL_DB)
	@rm -rf $(spare_cases) && mkdir -p $(spare_cases)
	@awk '/^NETS / { nets = 1 } { moved += gsub(/ \( spare_g03_nand2_l A \)/, "") } \
		nets && net == "" && /^    - / && $$2 !~ /^spare_/ { sub(/^    - [^ ]+/, "& ( spare_g03_nand2_l A )"); net = $$2 } \
		{ print } END { exit !(moved == 1 && net != "") }' $(LANE_ROUTED_DEF) \
		> $(spare_cases)/spare_input_on_functional_net.def
	@awk '/^    - spare_g07_xor2_s / { removed++; next } /^COMPONENTS [0-9]+ ;/ { $$2 = $$2 - 1 } \
		{ gsub(/ \( spare_g07_xor2_s [AB] \)/, ""); print } END { exit removed != 1 }' $(LANE_ROUTED_DEF) \
		> $(spare_cases)/spare_group_without_xor2_s.def
	@printf '%s\n' 'read_db $(LANE_FINAL_DB)' 'set block [ord::get_db_block]' \
		'[$$block findInst spare_g05_nand2_s] setDoNotTouch 0' '[$$block findInst spare_g05_dff_1] setDoNotTouch 1' \
		'write_db $(spare_cases)/spare_dont_touch_swapped.odb' > $(spare_cases)/spare_dont_touch_swapped.tcl
	@$(run_layout) $(spare_cases)/spare_dont_touch_swapped.tcl > $(spare_cases)/spare_dont_touch_swapped.log 2>&1 || \
		{ echo "case spare_dont_touch_swapped: not made, see $(spare_cases)/spare_dont_touch_swapped.log"; exit 1; }
	$(call spare_case,spare_input_on_functional_net,spare inputs off their tie net: spare_g03_nand2_l/A on ,\
		LANE_ROUTED_DEF=$(spare_cases)/spare_input_on_functional_net.def)
	$(call spare_case,spare_group_without_xor2_s,incomplete groups: spare_g07 lacks xor2_s,\
		LANE_ROUTED_DEF=$(spare_cases)/spare_group_without_xor2_s.def)
	$(call spare_case,spare_dont_touch_swapped,dont_touch wrong on spare_g05_dff_1 set. spare_g05_nand2_s clear,\
		LANE_FINAL_DB=$(spare_cases)/spare_dont_touch_swapped.odb)

# Layouts, netlists and parasitics are made by the flows, never here: a missing one stops the check that needs it
$(sort $(LANE_DEF) $(LANE_ROUTED_DEF) $(LANE_CTS_DEF) $(LANE_LEF) $(TOP_DEF) $(TOP_CTS_DEF) $(CLOCK_LANE_DEF) \
	$(CLOCK_TOP_DEF) $(LANE_FINAL_DB) $(given_inputs)):
	@echo "CHECK inputs FAIL: no file $@, which the flow builds"; exit 1
