# Range rounding ECO on the released top's routed database
# New cells go into free sites near the range unit, where only filler cells give way; no placed cell moves. The
# new register joins the clock net of its neighbours in the multiplier and the scan chain of the nearest one.

# Libraries of both corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_COMMON)/stage_setup.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/port_reference.tcl
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

puts "eco: released database"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set db [ord::get_db]
set block [ord::get_db_block]
set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] 1
}
set changed_nets [dict create]

# Netlist patch
proc eco_net {name} {
    odb::dbNet_create $::block $name
}

proc eco_cell {name master} {
    odb::dbInst_create $::block [$::db findMaster $master] $name
}

# Connects a pin, first taking it off its old net; both nets are routed again
proc eco_connect {inst_name pin net_name} {
    set iterm [[$::block findInst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::changed_nets [$old getName] 1
    }
    $iterm connect [$::block findNet $net_name]
    dict set ::changed_nets $net_name 1
}

source $::env(ECO_PATCH)

set new_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
        lappend new_insts $inst
    }
}
puts "eco: [llength $new_insts] new cells"

# Targets: each new cell at the mean of the cells that it connects to, new ones included, found by a few rounds
# of averaging from the centre of the multiplier
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
    if {[string match {u_range.u_multiplier.*} [$inst getName]] && [$inst isPlaced]} {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
}
set target [dict create]
foreach inst $new_insts {
    dict set target [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[dict exists $target [$peer getName]]} {
                    lassign [dict get $target [$peer getName]] x y
                } else {
                    lassign [centre $peer] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] > 0} {
            dict set target [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}

# Window of the targets, 15 um wider all round
set margin [expr {15 * [$db getDbuPerMicron]}]
set xs {}
set ys {}
dict for {name point} $target {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
}
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts "eco: window [lmap value $window {expr {$value / 1000.0}}] um"

# Filler cells in the window are lifted, and their sites form the free runs of each row. The cells are placed by
# the steps below rather than by the legalizer, which put 37 of them up to 56 um from their targets, where free
# sites came first; the multiplier itself has none.
set fillers {}
set runs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    if {[$box xMax] <= [lindex $window 0] || [$box xMin] >= [lindex $window 2] ||
        [$box yMax] <= [lindex $window 1] || [$box yMin] >= [lindex $window 3]} continue
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    lappend runs [list [$box yMin] [$box xMin] [$box xMax] [$inst getOrient]]
    odb::dbInst_destroy $inst
}
puts "eco: [llength $fillers] filler cells lifted"

# Abutting fillers of a row join into one run: row, left, right and orientation
set joined {}
foreach run [lsort -integer -index 0 [lsort -integer -index 1 $runs]] {
    lassign $run y left right orient
    set last [lindex $joined end]
    if {[llength $last] && [lindex $last 0] == $y && [lindex $last 2] == $left} {
        lset joined end 2 $right
    } else {
        lappend joined $run
    }
}
set runs $joined
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set half_row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
set widths [lsort -integer -decreasing [lmap run $runs {expr {[lindex $run 2] - [lindex $run 1]}}]]
puts "eco: [llength $runs] free runs, widest [lrange $widths 0 9] nm"

# Each new cell takes the free sites where its wires are shortest: the sum of the distances to the cells that it
# connects to, new ones where they stand or are aimed at. Cells that drive a register go first and count only the
# placed cells, so that each XOR of the word sits on the way from the old sum to its register.
proc anchors {inst only_placed} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            if {[dict exists $::target [$peer getName]]} {
                if {$only_placed} continue
                if {[$peer isPlaced]} {
                    lappend points [centre $peer]
                } else {
                    lappend points [dict get $::target [$peer getName]]
                }
            } else {
                lappend points [centre $peer]
            }
        }
    }
    return $points
}

proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Cost of a run for a cell of the given width: the wire to the anchors from the best place in the run
proc cost {run points width} {
    lassign $run row left right
    if {$right - $left < $width} { return "" }
    set x [median [lmap point $points {lindex $point 0}]]
    set place [expr {max($left, min($x - $width / 2, $right - $width))}]
    set centre_x [expr {$place + $width / 2}]
    set centre_y [expr {$row + $::half_row}]
    set total 0
    foreach point $points {
        set total [expr {$total + abs($centre_x - [lindex $point 0]) + abs($centre_y - [lindex $point 1])}]
    }
    list $total $place
}

set first {}
set rest {}
foreach inst $new_insts {
    $inst setPlacementStatus NONE
    set output [$inst findITerm Y]
    set feeds_register 0
    if {$output ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
                set feeds_register 1
            }
        }
    }
    if {$feeds_register} {
        lappend first $inst
    } else {
        lappend rest $inst
    }
}
# One placement in that order, then three rounds in which each cell but the register drivers is lifted and placed
# again against where its neighbours now stand
proc place_cell {inst only_placed} {
    set points [anchors $inst $only_placed]
    if {![llength $points]} {
        set points [list [dict get $::target [$inst getName]]]
    }
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_index -1
    set index 0
    foreach run $::runs {
        set result [cost $run $points $width]
        if {[llength $result] && ($best eq "" || [lindex $result 0] < [lindex $best 0])} {
            set best $result
            set best_index $index
        }
        incr index
    }
    if {$best eq ""} {
        error "no free sites for [$inst getName]"
    }
    lassign [lindex $::runs $best_index] row left right orient
    set place [expr {$left + (([lindex $best 1] - $left) / $::site_width) * $::site_width}]
    $inst setOrient $orient
    $inst setLocation $place $row
    $inst setPlacementStatus PLACED
    set ::runs [lreplace $::runs $best_index $best_index]
    if {$place > $left} {
        lappend ::runs [list $row $left $place $orient]
    }
    if {$place + $width < $right} {
        lappend ::runs [list $row [expr {$place + $width}] $right $orient]
    }
}

foreach inst [concat $first $rest] {
    place_cell $inst [expr {$inst in $first}]
}
for {set round 0} {$round < 3} {incr round} {
    foreach inst $rest {
        set box [$inst getBBox]
        lappend runs [list [$box yMin] [$box xMin] [$box xMax] [$inst getOrient]]
        $inst setPlacementStatus NONE
        place_cell $inst 0
    }
}

set moved {}
foreach inst $new_insts {
    lassign [dict get $target [$inst getName]] x y
    lassign [centre $inst] new_x new_y
    lappend moved [list [expr {(abs($new_x - $x) + abs($new_y - $y)) / 1000.0}] [$inst getName]]
}
puts "eco: farthest from their averaged targets, in um: [lrange [lsort -real -decreasing -index 0 $moved] 0 4]"

set taken {}
foreach inst $new_insts {
    lappend taken [$inst getBBox]
}
set given_way {}
foreach filler $fillers {
    lassign $filler name master location orient status
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    set box [$inst getBBox]
    set overlap 0
    foreach other $taken {
        if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] &&
            [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
            set overlap 1
            break
        }
    }
    if {$overlap} {
        odb::dbInst_destroy $inst
        lappend given_way $name
    } else {
        $inst setPlacementStatus $status
    }
}
puts "eco: [llength $given_way] filler cells gave way: [lsort $given_way]"

# The new register: clock net of the nearest register of the multiplier, scan chain ahead of that register
proc distance {first second} {
    lassign [centre $first] x1 y1
    lassign [centre $second] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

foreach register $new_insts {
    if {![string match SDF* [[$register getMaster] getName]]} continue
    set nearest ""
    foreach inst [$block getInsts] {
        if {$inst eq $register || ![string match {u_range.u_multiplier.*} [$inst getName]]} continue
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {$nearest eq "" || [distance $register $inst] < [distance $register $nearest]} {
            set nearest $inst
        }
    }
    set clock [[$nearest findITerm CLK] getNet]
    set scan_in [[$nearest findITerm SI] getNet]
    set scan_enable [[$nearest findITerm SE] getNet]
    set output [[$register findITerm QN] getNet]
    puts "eco: [$register getName] on [$clock getName], in the scan chain ahead of [$nearest getName]"
    eco_connect [$register getName] CLK [$clock getName]
    eco_connect [$register getName] SE [$scan_enable getName]
    eco_connect [$register getName] SI [$scan_in getName]
    eco_connect [$nearest getName] SI [$output getName]
}
global_connect

# Routing of every net whose pins changed
source $::env(FASTROUTE_TCL)
global_route -start_incremental
dict for {name value} $changed_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $changed_nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_range_rounding_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
