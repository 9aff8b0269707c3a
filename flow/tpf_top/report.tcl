# Figures of a saved stage of the top: slow-corner timing by clock, area, utilization and flavour shares
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(DB)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]

    # Behind the tree, wires come from a global route, which sees the trunk's double width
    source $::env(FASTROUTE_TCL)
    global_route -allow_congestion
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Timing by group: each clock, and the ports
puts "== setup"
report_worst_slack -max -digits 1
report_tns -digits 1
puts "== hold"
report_worst_slack -min -digits 1
foreach clock [all_clocks] {
    puts "== worst setup paths to [get_name $clock]"
    report_checks -path_delay max -to $clock -group_path_count 2 -endpoint_path_count 1 -fields {fanout} -digits 1
}
puts "== worst setup paths from inputs and to outputs"
report_checks -path_delay max -from [all_inputs] -group_path_count 3 -digits 1 -format end
report_checks -path_delay max -to [all_outputs] -group_path_count 3 -digits 1 -format end
puts "== setup endpoints with negative slack"
report_checks -path_delay max -slack_max 0 -group_path_count 100 -format end -digits 1

# Area and flavours
puts "== area"
report_design_area
set block [ord::get_db_block]
set counts [dict create L 0 SL 0 R 0 other 0]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
puts "cells $cells (taps and macros left out)"
dict for {flavour count} $counts {
    puts [format "flavour %-5s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
