# Flat timing of tpf_top with its eight lanes at SS and FF, in func and shift
include tools/flat_timing.mk

FLOW_HOME ?= /opt/orfs/flow
FLAT_THREADS ?= 4
FLAT_TIMER ?= sta -no_init -no_splash -exit -threads $(FLAT_THREADS)
FLAT_WORK ?= build/flat
FLAT_LANE_LEVEL ?= build/tpf_lane
FLAT_TOP_LEVEL ?= build/tpf_top
FLAT_LANE_RESULTS ?= $(FLAT_LANE_LEVEL)/results/asap7/tpf_lane/base
FLAT_TOP_RESULTS ?= $(FLAT_TOP_LEVEL)/results/asap7/tpf_top/base
FLAT_LANE_NETLIST ?= $(FLAT_LANE_RESULTS)/6_final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_LANE_SPEF ?= $(FLAT_LANE_RESULTS)/6_final.spef
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_LANE_VARS ?= $(FLAT_LANE_LEVEL)/objects/asap7/tpf_lane/base/vars.sh
FLAT_TOP_VARS ?= $(FLAT_TOP_LEVEL)/objects/asap7/tpf_top/base/vars.sh

flat_inputs = FLOW_HOME=$(FLOW_HOME) FLAT_TIMER="$(FLAT_TIMER)" FLAT_WORK=$(FLAT_WORK) \
	FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_LANE_VARS=$(FLAT_LANE_VARS) FLAT_TOP_VARS=$(FLAT_TOP_VARS)

.PHONY: flat-timing flat-timing-bad

# The four sessions run one after another, each on FLAT_THREADS threads
flat-timing:
	@$(flat_inputs) bash scripts/flat_timing.sh run

flat-timing-bad:
	@$(flat_inputs) bash scripts/flat_timing.sh bad
