# SLVT share of a lane or the top, counted over its standard cells from a layout or a netlist
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] floorplan_targets.tcl]

set level [required_env CHECK_LEVEL]
if {[lsearch -exact {lane top} $level] < 0} { check_abort "CHECK_LEVEL must be lane or top" }
check_begin slvt_$level

proc run_slvt_check {} {
    global level
    set design [required_file SLVT_DESIGN]
    # The lane is a block of the top, and its own cells count at its own level.
    set lane_lef {}
    if {$level eq "top"} { set lane_lef [list [required_file LANE_LEF]] }
    if {[string match *.def $design] || [string match *.def.gz $design]} {
        set block [read_layout SLVT_DESIGN $lane_lef]
    } else {
        read_kit_lefs $lane_lef
        if {[catch {read_verilog $design; link_design tpf_$level} message]} {
            check_abort "cannot link tpf_$level from $design: $message"
        }
        set block [ord::get_db_block]
        puts "netlist: $design"
    }

    # Taps, fill and decap cells are physical only and carry no logic, so they are left out.
    set cells 0
    set slvt 0
    set physical 0
    set flavours {}
    foreach inst [$block getInsts] {
        if {![is_standard_cell $inst]} continue
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            incr physical
            continue
        }
        incr cells
        regexp {_([A-Z]+)$} $name -> flavour
        dict incr flavours $flavour
        if {[string match $targets::slvt_masters $name]} { incr slvt }
    }
    if {$cells == 0} { check_abort "no standard cells in $design" }
    set share [expr {100.0 * $slvt / $cells}]
    table_head "Threshold voltage flavours"
    table_row "cells" $cells "" ""
    table_row "physical cells left out" $physical "" ""
    dict for {flavour count} $flavours {
        table_row "cells of flavour $flavour" $count [format %.1f%% [expr {100.0 * $count / $cells}]] ""
    }
    judged_row "SLVT share (%)" $share "" $targets::slvt_max_pct %.1f
}

check_run run_slvt_check
