# Figures of a saved stage at one corner: timing by path group, clocks, area, utilization and flavour shares
set corner $::env(REPORT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(DB)
puts "== $::env(DB) at the $corner corner"

# Stages from the clock tree on (4_ and later) are timed with propagated clocks, and port delays that count from
# the registers' mean clock arrival
set stage [file tail $::env(DB)]
set tree [regexp {^[4-6]_} $stage]

# Parasitics: extracted where the stage has them, else estimated from placement. Before placement the cells have
# no place, so wires are left out and the figures show the logic alone.
source $::env(PLATFORM_DIR)/setRC.tcl
set placed 1
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} { set placed 0; break }
}
set spef [file rootname $::env(DB)].spef
if {[file exists $spef]} {
    read_spef $spef
    puts "parasitics from $spef"
} elseif {$placed} {
    if {$tree} { set_wire_rc -clock -layer M5 }
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
} else {
    puts "cells are not placed: timing without wires"
}

if {$tree} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
if {[info exists ::env(LOCKUP_SDC)]} { source $::env(LOCKUP_SDC) }
if {$tree} { set_propagated_clock [all_clocks] }

# Timing by group: each clock, and the ports
puts "== setup"
report_worst_slack -max -digits 1
report_tns -digits 1
# The worst slack above can end at a lockup latch, which borrows what it needs and so reads 0.0 whatever the margin
# elsewhere. The worst slack at the data pins of the edge-triggered registers and the SRAMs' inputs shows that margin.
set flop_ends [all_registers -edge_triggered -data_pins]
set flop_pins [llength $flop_ends]
foreach inst [get_cells -quiet -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![string equal -nocase [get_property $pin lib_pin_name] clk]} { lappend flop_ends $pin }
    }
}
set flop_slack ""
foreach end [find_timing_paths -to $flop_ends -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$flop_slack eq "" || $slack < $flop_slack} { set flop_slack $slack }
}
if {$flop_slack eq ""} { error "no setup path ends at a flop or an SRAM" }
puts [format "worst slack max at flops and SRAMs %.1f (%d register data pins, %d SRAM input pins)" $flop_slack \
    $flop_pins [expr {[llength $flop_ends] - $flop_pins}]]
puts "== hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach clock [all_clocks] {
    puts "== worst setup paths to [get_name $clock]"
    report_checks -path_delay max -to $clock -group_path_count 3 -endpoint_path_count 1 -fields {fanout} -digits 1
}
puts "== worst hold paths"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 -format end
puts "== worst setup paths from inputs and to outputs"
report_checks -path_delay max -from [all_inputs] -group_path_count 2 -digits 1 -format end
report_checks -path_delay max -to [all_outputs] -group_path_count 2 -digits 1 -format end
puts "== setup endpoints with negative slack"
report_checks -path_delay max -slack_max 0 -group_path_count 200 -format end -digits 1
puts "== hold endpoints with negative slack"
report_checks -path_delay min -slack_max 0 -group_path_count 200 -format end -digits 1

if {$tree} { source $::env(FLOW_COMMON)/clock_report.tcl }

# Area and flavours
puts "== area"
report_design_area
set block [ord::get_db_block]
set counts [dict create L 0 SL 0 R 0 other 0]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
puts "cells $cells (taps, fillers, decaps and macros left out)"
dict for {flavour count} $counts {
    puts [format "flavour %-5s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
