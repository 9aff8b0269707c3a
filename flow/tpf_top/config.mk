# Top level settings for the ORFS flow
export TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common

# Design
export PLATFORM = asap7
export DESIGN_NAME = tpf_top
export DESIGN_NICKNAME = tpf_top
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.v $(PROJECT_ROOT)/rtl/top/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tpf_top/func.sdc
export TPF_SDC = $(SDC_FILE)
# The lockup latches' exceptions, which the floorplan's copy of the constraints predates, for each stage
export LOCKUP_SDC = $(PROJECT_ROOT)/constraints/tpf_top/lockups.sdc

# Wrappers that stay modules, so that constraints and the scan script find their registers
export SYNTH_KEEP_MODULES = tpf_sram_256x256 tpf_sram_256x128 tpf_clock_gate tpf_clock_mux tpf_sync2 tpf_reset_sync

# Cells and corner
# LVT is the main flavour and SLVT serves late paths and the clock trunk. RVT is read only for the clock gate
# cell that the wrapper instantiates and for the ports' driving cell, and is barred otherwise.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
# The kit's full adder is barred as well: at SS each one took 50 to 66 ps on the range multiplier's and the
# result counters' paths, which missed by up to 24 ps with three in a row.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R FAx1_ASAP7*

# Lanes, hardened once, and the SRAMs
# The abstract is a run-time copy of the lane's, made by lane_abstract.tcl, with its obstructions held to its
# outline so that the router reaches the pins on its south and north edges
export LANE_VIEWS ?= $(PROJECT_ROOT)/build/tpf_lane/views
export LANE_LEF ?= $(PROJECT_ROOT)/build/tpf_top/lane/tpf_lane.lef
export LANE_LIB_SLOW ?= $(LANE_VIEWS)/tpf_lane_slow.lib
export LANE_LIB_FAST ?= $(LANE_VIEWS)/tpf_lane_fast.lib
export ADDITIONAL_LEFS = $(LANE_LEF) \
                         $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export LANE_GDS ?= $(PROJECT_ROOT)/build/tpf_lane/results/asap7/tpf_lane/base/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS)
export ADDITIONAL_LIBS = $(LANE_LIB_SLOW) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Repair corners: setup at the slow one, hold at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_LIB_FAST) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Setup for the steps that size or place cells
export PRE_FLOORPLAN_TCL = $(FLOW_COMMON)/stage_setup.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/relay_registers.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/lane_lines.tcl
export PRE_RESIZE_TCL = $(FLOW_COMMON)/stage_setup.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/link_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_COMMON)/stage_setup.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_COMMON)/stage_setup.tcl

# Floorplan
# The die follows the lane: eight lanes with 12 um channels and 10.8 um of rows at each end, a strip of 108 um
# for the top's logic and SRAMs below them and 5.4 um of rows above them for the link port buffers. Lane
# origins keep to a 0.432 um grid, on which the lanes' M5 pin tracks and sites meet the top's, so the pitch is
# rounded down to it and the channels come to 11.93 um.
export REMOVE_ABC_BUFFERS = 1
export TPF_CHANNEL = 12
export TPF_END_ROOM = 10.8
export TPF_STRIP = 108
export TPF_LINK_ROWS = 5.4
export TPF_MARGIN = 2.16
LANE_SIZE := $(shell awk '/^ *SIZE/ { print $$2, $$4; exit }' $(LANE_LEF) 2>/dev/null)
export DIE_AREA := $(shell echo $(LANE_SIZE) | awk -v c=$(TPF_CHANNEL) -v e=$(TPF_END_ROOM) -v s=$(TPF_STRIP) \
    -v l=$(TPF_LINK_ROWS) -v m=$(TPF_MARGIN) '{ g = 0.432; p = int(($$1 + c) / g) * g; \
    printf "0 0 %.3f %.3f", 2 * (m + e) + 7 * p + $$1, 2 * m + s + $$2 + l }')
export CORE_AREA := $(shell echo $(DIE_AREA) | awk -v m=$(TPF_MARGIN) '{ printf "%.3f %.3f %.3f %.3f", m, m, $$3 - m, $$4 - m }')
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl
# No logic within this many um of the H-tree's row, so that the signal wires between cells there keep off the
# M6 tracks beside the tree (post_floorplan.tcl). At 1.2 um wires still ran on M6 within 0.5 um of it, beside
# the pins of cells just outside.
export TPF_TREE_CLEARANCE = 2.0
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Routing: the lanes own M1 to M6, the top's signals stop at M7, and M8 and M9 carry supply only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The top's clock nets route on M6 and M7: the trunk and H-tree for their low resistance, the leaves below the
# taps because they stay in the strip.
export MIN_CLK_ROUTING_LAYER = M6

# The same ranges under names that outlast the flow's clean-up between steps, for the repair after the tree
export TPF_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export TPF_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan.tcl
# Spare cell groups for metal-only fixes (flow/tpf_top/spares.tcl), on tiles of about 40 by 36 um, and a group in
# each tile with 60 placed logic cells or more: along the lanes' south edges, round the SRAMs and the result logic,
# and not in the empty strip ends, the channels or the link rows above the lanes, where the logic is sparse.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/spares.tcl
export TPF_SPARE_PITCH_X = 40
export TPF_SPARE_PITCH_Y = 36
export TPF_SPARE_MIN_CELLS = 60
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree: the trunk and H-tree by script, the tree builder only below the taps
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
# Trunk buffers every 125 um at most. A step of 250 um took 76 to 109 ps at SS, mostly in the wire's own RC,
# which grows with the square of the step. With sign-off's extraction, steps of 125 um put the lane pins at 452 to
# 465 ps (top-r26) and steps of 170 um at 458 to 469 ps (top-r31).
export TPF_TRUNK_STEP = 125
# The trunk runs east on a row of its own, this far below the H-tree's row, in um: on the H-tree's row it ran
# beside the west arms, which saw the clock 4.5 ps after the east ones (top-r37)
export TPF_TRUNK_DROP = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl

# Timing repair, hold at both corners
# Hold keeps 15 ps in hand, because the routed top read hold up to 8 ps worse than the repair saw at global route.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_grt.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/stage_setup.tcl

# ECO: the scan inputs of the top's own chains get held delay buffers ahead of the repair, and the input port
# paths under 6 ps of hold at FF after it, as long as their setup at SS keeps 6 ps. Routing the new buffers took
# up to 5.4 ps of that setup (top-r31), and a floor of 8 ps left hold at -0.1 ps (top-r32). Input port paths
# under 6 ps of setup at SS then get SLVT twins for the LVT buffers of their hold chains, as long as their hold
# at FF keeps 6 ps and the swap's cost. In the last pass, such paths also lose the hold buffers of their own
# branch that the routed wires no longer need, and the registers that end any path under 6 ps of setup take
# their SLVT twins, each while hold at FF keeps 6 ps and room for the change.
export ECO_PRE_REPAIR_TCL = $(TOP_FLOW_DIR)/eco_pre_repair.tcl
export ECO_POST_REPAIR_TCL = $(TOP_FLOW_DIR)/eco_post_repair.tcl
export ECO_PORT_HOLD_MARGIN = 6
export ECO_PORT_SETUP_FLOOR = 6

# Final report: the supply mesh needs resistance on M8 and M9
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_rc.tcl
