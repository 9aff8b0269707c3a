# Buffers placed by script: lanes by column, rows, pins and insertion

global block dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [expr {round($value * $::dbu)}] }

proc lanes_in_order {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq "tpf_lane"} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Fixed cells (taps, macros, earlier buffers) that a row's span at y touches, as {x0 x1} pairs
proc fixed_spans {y0 y1} {
    set spans {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        lappend spans [list [$box xMin] [$box xMax]]
    }
    return $spans
}

# Put an instance on the row under y, at the first free site from x eastward, in the row's orientation, and
# keep it there. Rows are cut at the SRAMs, so x is first moved into the nearest piece of row at that height.
proc place_on_row {inst x y} {
    set row ""
    set best inf
    set width [[$inst getMaster] getWidth]
    foreach candidate [$::block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] > [um $y] || [um $y] >= [$box yMax]} continue
        set gap [expr {max(0, [$box xMin] - [um $x], [um $x] + $width - [$box xMax])}]
        if {$gap < $best} {
            set row $candidate
            set best $gap
        }
    }
    if {$row eq ""} {
        error "no row at y = $y"
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x_in_row [expr {min(max([um $x], [$box xMin]), [$box xMax] - $width)}]
    set xs [expr {[$box xMin] + int(($x_in_row - [$box xMin]) / $site) * $site}]
    set spans [fixed_spans [$box yMin] [$box yMax]]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $spans {
            lassign $span x0 x1
            if {$xs < $x1 && $xs + $width > $x0} {
                set xs [expr {[$box xMin] + int(ceil(double($x1 - [$box xMin]) / $site)) * $site}]
                set moved 1
            }
        }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $xs [$box yMin]
    $inst setPlacementStatus FIRM
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# A buffer of the given cell that drives the given pins, placed at x, y. A buffer takes the group of its loads
# when it is inserted, and a clock buffer must stand where the tree needs it, so it leaves any group.
proc buffer {name loads x y master} {
    set inst [insert_buffer -buffer_cell $master -load_pins $loads -buffer_name $name -net_name $name \
        -load_pins_on_diff_nets]
    set inst [sta::sta_to_db_inst $inst]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group removeInst $inst
    }
    place_on_row $inst $x $y
    return $inst
}

proc input_of {inst} { sta::db_to_sta_pin [$inst findITerm A] }

# Clock pins behind a net of the tree, through the tree's buffers and the clock gates
proc clock_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set next [[$inst findITerm Y] getNet]
        } else {
            lappend found [sta::db_to_sta_pin $iterm]
            continue
        }
        if {$next ne "NULL"} {
            lappend found {*}[clock_sinks $next]
        }
    }
    return $found
}

# Where the core_clk trunk and H-tree stand, in um, from the lanes' clock pins and the core_clk port: the H-tree's
# row, the row of its taps, the trunk's row, the trunk's column up from the root and its column up to the
# H-tree's centre. clock_trunk.tcl builds on these lines, and the spare cells keep clear of them.
proc clock_tree_lines {} {
    set lanes [lanes_in_order]
    set pins [lmap lane $lanes { pin_centre [$lane findITerm core_clk] }]
    set tree_y [expr {[lindex $pins 0 1] - 6.0}]
    set xs [lmap pin $pins { lindex $pin 0 }]
    set port_box [[lindex [[$::block findBTerm core_clk] getBPins] 0] getBBox]
    return [dict create tree_y $tree_y tap_y [expr {$tree_y - 3.0}] \
        trunk_y [expr {$tree_y - $::env(TPF_TRUNK_DROP)}] \
        root_x [expr {[$port_box xMin] / double($::dbu) + 1.0}] \
        centre_x [expr {[tcl::mathfunc::max {*}$xs] / 2.0 + [tcl::mathfunc::min {*}$xs] / 2.0}]]
}
