# Figures of a saved stage: timing at the slow corner by path group, area, utilization and flavour shares
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LOCKUP_SDC)]} { source $::env(LOCKUP_SDC) }

# Before placement the cells have no place, so wires are left out and the figures show the logic alone
set placed 1
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} { set placed 0; break }
}
if {$placed} {
    estimate_parasitics -placement
} else {
    puts "cells are not placed: timing without wires"
}

# Timing by group: each clock, and the ports
puts "== setup"
report_worst_slack -max -digits 1
report_tns -digits 1
puts "== hold"
report_worst_slack -min -digits 1
foreach clock {core_clk rx_clk ring_clk} {
    puts "== worst setup paths to $clock"
    report_checks -path_delay max -to [get_clocks $clock] -group_path_count 3 -endpoint_path_count 1 \
        -fields {fanout} -digits 1
}
puts "== worst setup paths from inputs and to outputs"
report_checks -path_delay max -from [all_inputs] -group_path_count 2 -digits 1 -format end
report_checks -path_delay max -to [all_outputs] -group_path_count 2 -digits 1 -format end
puts "== setup endpoints with negative slack"
report_checks -path_delay max -slack_max 0 -group_path_count 200 -format end -digits 1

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
