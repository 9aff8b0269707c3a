# ECO on the routed database: repair the setup and hold misses that sign-off's extraction shows, at both
# corners, and route again only the nets of the cells that the repair added, resized or moved. One pass times one
# mode. The flow runs a hold-only pass in shift from 5_route.odb and then a pass in the layout constraints that
# writes 6_1_fill.odb, so that the finish step makes the final views from it and a rerun starts from the same
# database.

# Libraries of both corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_COMMON)/stage_setup.tcl

# Parasitics of the routed wires, extracted from the stage's DEF as sign-off extracts them
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# Port budgets follow the tree, each corner's from its own reference, as in sign-off's sessions
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/port_reference.tcl
read_sdc $::env(ECO_SDC)
if {[info exists ::env(LOCKUP_SDC)]} { source $::env(LOCKUP_SDC) }
set_propagated_clock [all_clocks]

puts "eco: $::env(ECO_IN) in [file tail $::env(ECO_SDC)], before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Cells, their masters and places before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# A level's own edits ahead of the repair, such as held delay buffers
if {[info exists ::env(ECO_PRE_REPAIR_TCL)] && $::env(ECO_PRE_REPAIR_TCL) ne ""} {
    source $::env(ECO_PRE_REPAIR_TCL)
}
if {$::env(ECO_HOLD_ONLY)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
} else {
    repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns 100
}

# A level's own edits after the repair, such as held buffers that the repair would undo
if {!$::env(ECO_HOLD_ONLY) && [info exists ::env(ECO_POST_REPAIR_TCL)] && $::env(ECO_POST_REPAIR_TCL) ne ""} {
    source $::env(ECO_POST_REPAIR_TCL)
}
detailed_placement
check_placement

# The nets of every new, resized or moved cell lose their wires, and the incremental route lays them again
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set changed_nets [$net getName] $net
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed_cells cells changed, [dict size $changed_nets] nets to route again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The repaired wires are timed by the final report, from their own extraction
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
write_def $::env(RESULTS_DIR)/$::env(ECO_OUT).def
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
