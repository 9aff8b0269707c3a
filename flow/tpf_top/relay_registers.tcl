# Relay registers next to their lane pins, fixed ahead of the first placement

source $::env(TOP_FLOW_DIR)/place_util.tcl

# Kept 1 um inside the 20 um that the specification gives from a pin to its register. The flow sources this
# inside a procedure, and span_in_row reads it.
global reach
set reach 19.0
set depth 20.0

proc is_register {inst} { regexp {^(S?DF|DFF|ASYNC_DFF|DHL|DLL|ICG)} [[$inst getMaster] getName] }

# Registers that a lane output reaches through any logic
proc registers_after {net} {
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                lappend found $inst
            } elseif {![[$inst getMaster] isBlock]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return [lsort -unique $found]
}

# The register that drives a lane input, through buffers and inverters
proc register_before {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} { return $inst }
        if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            return [register_before [[$inst findITerm A] getNet]]
        }
    }
    return ""
}

# Span of register centres in a row at height yc that keeps within reach of every pin, in um
proc span_in_row {pins yc} {
    set low -inf
    set high inf
    foreach pin $pins {
        lassign $pin px py
        set room [expr {$::reach - abs($py - $yc)}]
        set low [expr {max($low, $px - $room)}]
        set high [expr {min($high, $px + $room)}]
    }
    return [list $low $high]
}

# Free stretches of a row between x0 and x1, all in dbu
proc free_gaps {taken x0 x1} {
    set gaps {}
    set start $x0
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span a b
        if {$b <= $start} continue
        if {$a >= $x1} break
        if {$a > $start} { lappend gaps [list $start $a] }
        set start [expr {max($start, $b)}]
    }
    if {$start < $x1} { lappend gaps [list $start $x1] }
    return $gaps
}

set lanes [lanes_in_order]
set lane_bottom [[[lindex $lanes 0] getBBox] yMin]

# Rows under the lanes and the fixed cells already in them
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $lane_bottom || [$box yMin] < $lane_bottom - [um $depth]} continue
    lappend rows $row
}
set taken [dict create]
foreach row $rows {
    dict set taken [[$row getBBox] yMin] {}
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    foreach row $rows {
        set row_box [$row getBBox]
        if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
        dict lappend taken [$row_box yMin] [list [$box xMin] [$box xMax]]
    }
}

set placed 0
set worst 0.0
foreach lane $lanes {
    # Pins that each register answers to
    set pins_of [dict create]
    foreach iterm [$lane getITerms] {
        if {![regexp {^(pix_|band_)} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            set registers [registers_after $net]
        } else {
            set registers [list [register_before $net]]
        }
        foreach register $registers {
            if {$register eq ""} {
                error "[$lane getName]/[[$iterm getMTerm] getName] is not driven by a register"
            }
            dict lappend pins_of $register [pin_centre $iterm]
        }
    }

    # The most constrained registers go first, each to the free spot nearest the middle of its pins
    set order {}
    dict for {register pins} $pins_of {
        set xs [lmap pin $pins { lindex $pin 0 }]
        lappend order [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] $register]
    }
    foreach entry [lsort -real -decreasing -index 0 $order] {
        set register [lindex $entry 1]
        set pins [dict get $pins_of $register]
        set xs [lmap pin $pins { lindex $pin 0 }]
        set ideal [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set width [[$register getMaster] getWidth]
        set best ""
        foreach row $rows {
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            set yc [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            lassign [span_in_row $pins $yc] low high
            if {$high - $low < $width / double($dbu)} continue
            set x0 [expr {max([$box xMin], int(ceil(($low * $dbu - $width / 2.0 - [$box xMin]) / $site)) * $site + [$box xMin])}]
            set x1 [expr {min([$box xMax], int(floor(($high * $dbu + $width / 2.0 - [$box xMin]) / $site)) * $site + [$box xMin])}]
            foreach gap [free_gaps [dict get $taken [$box yMin]] $x0 $x1] {
                lassign $gap a b
                if {$b - $a < $width} continue
                set want [expr {$ideal * $dbu - $width / 2.0}]
                set x [expr {min(max($want, $a), $b - $width)}]
                set x [expr {[$box xMin] + int(round(($x - [$box xMin]) / double($site))) * $site}]
                if {$x < $a} { incr x $site }
                if {$x + $width > $b} { incr x -$site }
                if {$x < $a} continue
                set cost [expr {abs($x + $width / 2.0 - $ideal * $dbu) / $dbu + [lindex $pins 0 1] - $yc}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $row $x]
                }
            }
        }
        if {$best eq ""} {
            error "no room within $reach um of the pins of [$register getName]"
        }
        lassign $best cost row x
        set box [$row getBBox]
        $register setOrient [$row getOrient]
        $register setLocation $x [$box yMin]
        $register setPlacementStatus FIRM
        dict lappend taken [$box yMin] [list $x [expr {$x + $width}]]

        set register_box [$register getBBox]
        set cx [expr {([$register_box xMin] + [$register_box xMax]) / 2.0 / $dbu}]
        set cy [expr {([$register_box yMin] + [$register_box yMax]) / 2.0 / $dbu}]
        foreach pin $pins {
            lassign $pin px py
            set worst [expr {max($worst, abs($cx - $px) + abs($cy - $py))}]
        }
        incr placed
    }
}
puts "relay registers: $placed fixed beside their lane pins, farthest [format %.1f $worst] um"
