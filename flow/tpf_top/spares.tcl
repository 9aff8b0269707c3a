# Spare cell groups of the top (flow/common/spares.tcl), kept clear of the core_clk trunk and H-tree: their rows
# across the core, 2 um each side of the line, so that a group's two rows keep 1.4 um from it, and their two
# columns, 3 um west and 5 um east of the line on which the buffers' origins stand. The lane pins
# keep only a few ps to their budget, and earlier changes along the trunk moved them by tens of ps.
source $::env(TOP_FLOW_DIR)/place_util.tcl

proc spare_keepout {} {
    set lines [clock_tree_lines]
    set core [$::block getCoreArea]
    set boxes {}
    foreach key {tree_y tap_y trunk_y} {
        set y [dict get $lines $key]
        lappend boxes [list [$core xMin] [um [expr {$y - 2.0}]] [$core xMax] [um [expr {$y + 2.0}]]]
    }
    set root_x [dict get $lines root_x]
    set centre_x [dict get $lines centre_x]
    set trunk_y [dict get $lines trunk_y]
    set tree_y [dict get $lines tree_y]
    lappend boxes [list [um [expr {$root_x - 3.0}]] [$core yMin] [um [expr {$root_x + 5.0}]] [um [expr {$trunk_y + 2.0}]]]
    lappend boxes [list [um [expr {$centre_x - 3.0}]] [um [expr {$trunk_y - 2.0}]] [um [expr {$centre_x + 5.0}]] \
        [um [expr {$tree_y + 2.0}]]]
    foreach box $boxes {
        puts [format "spares: kept clear of %.2f %.2f to %.2f %.2f um" {*}[lmap v $box { expr {$v / double($::dbu)} }]]
    }
    return $boxes
}

source $::env(FLOW_COMMON)/spares.tcl
