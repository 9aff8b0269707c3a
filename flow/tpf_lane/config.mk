# Lane partition settings for the ORFS flow
LANE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(LANE_FLOW_DIR)/../..)
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common

# Design
export PLATFORM = asap7
export DESIGN_NAME = tpf_lane
export DESIGN_NICKNAME = tpf_lane
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.v $(PROJECT_ROOT)/rtl/lane/*.v \
                                         $(PROJECT_ROOT)/rtl/engine/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tpf_lane/flow.sdc
export LANE_SDC = $(SDC_FILE)

# Wrappers that stay modules, so that constraints and the scan script find their registers
export SYNTH_KEEP_MODULES = tpf_sram_256x64 tpf_sram_256x128 tpf_sram_128x64 tpf_clock_gate tpf_clock_mux tpf_sync2 tpf_reset_sync

# Cells and corner
# LVT is the main flavour and SLVT serves late paths. RVT is read only for the clock gate cell that the wrapper
# instantiates, and is barred otherwise.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Setup for the steps that size or place cells
export LOCKUP_SDC = $(PROJECT_ROOT)/constraints/tpf_lane/lockups.sdc
export PRE_FLOORPLAN_TCL = $(FLOW_COMMON)/stage_setup.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/stage_setup.tcl
export PRE_RESIZE_TCL = $(FLOW_COMMON)/stage_setup.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_COMMON)/stage_setup.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_COMMON)/stage_setup.tcl

# Floorplan
# Synthesis sized the netlist for its clock already, so the floorplan step only takes out its buffers.
export REMOVE_ABC_BUFFERS = 1
# Synthesis gives 5,840 um2 of cells with 10,151 flops. After the scan swap the floorplan holds 11,920 um2 of cells
# and SRAMs, so 63% asks for 18,920 um2 of core. Eight lanes with 12 um channels over a top strip of 100 um and a
# north strip of 5 um make a die of (8 W + 84) x (H + 105), which comes to 5:1 at the largest height that the SRAM
# stacks allow: 140.13 x 135 um (2595 sites by 500 rows), a die of 1,205 x 240 um.
export LANE_WIDTH = 140.13
export LANE_HEIGHT = 135.0
export DIE_AREA = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export FOOTPRINT_TCL = $(LANE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
# M5 straps come in pairs 0.12 um wide, 0.072 um apart; pins on the north and south edges keep clear of them.
# They stand every 2.7 um, half the M6 pitch: the M2 rails (18 nm) carry a cell's current to the nearest M5 strap,
# and with straps every 5.4 um a large clock buffer's VSS dropped 1.05 to 1.20% (runs lane-r7 and lane-r8),
# over the lane's 1.0%.
export PDN_TCL = $(LANE_FLOW_DIR)/pdn.tcl
export LANE_STRAP_PITCH = 5.4
export LANE_M5_STRAP_PITCH = 2.7
export LANE_M5_STRAP_START = 1.5
export LANE_M5_STRAP_WIDTH = 0.12
export LANE_M5_STRAP_SPACING = 0.072
export LANE_M5_STRAP_SPAN = 0.312

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW_DIR)/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW_DIR)/post_global_place.tcl
# Spare cell groups for metal-only fixes (flow/common/spares.tcl), on tiles of about 23.4 by 22.5 um: six by six
# over the core, and a group in each tile with 50 placed logic cells or more, which leaves out the tiles that the
# SRAMs fill. The specification derives the count and the greatest distance from a logic cell to a group.
export TPF_SPARE_PITCH_X = 23.4
export TPF_SPARE_PITCH_Y = 22.5
export TPF_SPARE_MIN_CELLS = 50
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree
# The SRAM clock pins leave core_clk while the tree is built and join its leaves afterwards, so that the builder
# makes no separate macro tree for them. Repair after the tree runs in POST_CTS_TCL, once the port delays count
# from the registers' mean clock arrival.
export PRE_CTS_TCL = $(LANE_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(LANE_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# TREE_LIMITS bounds skew and slew in the tree builder's own terms (tools/flow.mk).
export CTS_CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_CLOCK_BUFFERS)} \
                  -root_buf BUFx16f_ASAP7_75t_SL $(TREE_LIMITS)

# Timing repair
# Hold keeps 10 ps in hand because flat timing at the top reads hold inside a block a few ps worse than here.
export HOLD_SLACK_MARGIN = 10
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW_DIR)/pre_grt.tcl
export ECO_PRE_REPAIR_TCL = $(LANE_FLOW_DIR)/link_hold.tcl
