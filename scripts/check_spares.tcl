# Spare cell groups of a routed lane or top
source [file join [file dirname [info script]] check_common.tcl]

set level [required_env CHECK_LEVEL]
if {[lsearch -exact {lane top} $level] < 0} { check_abort "CHECK_LEVEL must be lane or top" }
check_begin spares_$level

# Members of a group: kind, cell, and the tie net of its inputs (out for the tie cells themselves)
set spare_kinds {
    inv_l   INVx1_ASAP7_75t_L    lo
    buf_l   BUFx2_ASAP7_75t_L    lo
    nand2_l NAND2x1_ASAP7_75t_L  lo
    nor2_l  NOR2x1_ASAP7_75t_L   lo
    ao21_l  AO21x1_ASAP7_75t_L   lo
    oa21_l  OA21x2_ASAP7_75t_L   lo
    xor2_l  XOR2x1_ASAP7_75t_L   lo
    xnor2_l XNOR2x1_ASAP7_75t_L  lo
    inv_s   INVx1_ASAP7_75t_SL   hi
    buf_s   BUFx2_ASAP7_75t_SL   hi
    nand2_s NAND2x1_ASAP7_75t_SL hi
    nor2_s  NOR2x1_ASAP7_75t_SL  hi
    ao21_s  AO21x1_ASAP7_75t_SL  hi
    oa21_s  OA21x2_ASAP7_75t_SL  hi
    xor2_s  XOR2x1_ASAP7_75t_SL  hi
    xnor2_s XNOR2x1_ASAP7_75t_SL hi
    dff_0   SDFHx1_ASAP7_75t_L   lo
    dff_1   SDFHx1_ASAP7_75t_L   lo
    tielo   TIELOx1_ASAP7_75t_L  out
    tiehi   TIEHIx1_ASAP7_75t_L  out
}
set cell_of {}
set tie_of {}
foreach {kind cell tie} $spare_kinds {
    dict set cell_of $kind $cell
    dict set tie_of $kind $tie
}
set tie_drivers {lo tielo/L hi tiehi/H}
set flop_inputs {CLK D SE SI}

proc is_physical {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc is_flop_kind {kind} { string match dff_* $kind }

proc short_list {items} {
    set shown [join [lrange $items 0 2] ", "]
    if {[llength $items] > 3} { append shown " and [expr {[llength $items] - 3}] more" }
    return $shown
}

# The final database is read by the layout tool in a session of its own, because OpenROAD cannot read its
# version. That session only lists the spares with their dont_touch flags, and the check reads the list.
proc write_dont_touch_list {} {
    set database [required_file SPARE_DB]
    set list_path [required_env SPARE_FLAGS_OUT]
    if {[catch {read_db $database} message]} { check_abort "cannot read $database: $message" }
    set block [ord::get_db_block]
    if {$block eq "NULL"} { check_abort "no design in $database" }
    set channel [open $list_path.part w]
    puts $channel "block [$block getName]"
    set count 0
    foreach inst [$block getInsts] {
        set name [plain_name [$inst getName]]
        if {![string match spare_* $name]} continue
        puts $channel "inst $name [[$inst getMaster] getName] [$inst isDoNotTouch]"
        incr count
    }
    puts $channel "end $count"
    close $channel
    file rename -force $list_path.part $list_path
    puts "database: $database, $count spare instances listed in $list_path"
}

if {[info exists env(SPARE_FLAGS_OUT)]} {
    if {[catch write_dont_touch_list message]} { check_abort "script error: [lindex [split $message \n] 0]" }
    exit 0
}

# Spare instances of the database as name -> {master dont_touch}, after 1 when the whole list was read
proc read_dont_touch_list {path block_name} {
    set flags {}
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set number 0
    set ended 0
    foreach line $lines {
        incr number
        if {$ended} {
            check_fail "$path line $number after its end line"
            return 0
        }
        if {[regexp {^block (\S+)$} $line -> name]} {
            if {$name ne $block_name} { check_fail "$path lists block $name, the DEF holds $block_name" }
        } elseif {[regexp {^inst (\S+) (\S+) ([01])$} $line -> name master flag]} {
            dict set flags $name [list $master $flag]
        } elseif {[regexp {^end ([0-9]+)$} $line -> count]} {
            if {$count != [dict size $flags]} {
                check_fail "$path counts $count instances and lists [dict size $flags]"
            }
            set ended 1
        } else {
            check_fail "$path line $number not parsed: [string range $line 0 60]"
            return 0
        }
    }
    if {!$ended} {
        check_fail "$path has no end line"
        return 0
    }
    return [list 1 $flags]
}

proc run_spare_check {} {
    global level spare_kinds cell_of tie_of tie_drivers flop_inputs
    set wanted_groups [required_env SPARE_GROUPS]
    set distance_limit [required_env SPARE_DISTANCE]
    if {![string is integer -strict $wanted_groups] || $wanted_groups <= 0} {
        check_abort "SPARE_GROUPS must be a positive number of groups"
    }
    if {![string is double -strict $distance_limit]} { check_abort "SPARE_DISTANCE must be a distance in um" }
    set lane_lef {}
    if {$level eq "top"} { set lane_lef [list [required_file LANE_LEF]] }
    set block [read_layout SPARE_DEF $lane_lef]
    set dbu [$block getDbUnitsPerMicron]

    # Spares by group and kind, the level's cells and the logic cells that the groups must cover. Centres are
    # kept doubled, in dbu, so that they stay whole numbers.
    set groups {}
    set other_spares {}
    set cells 0
    set spare_count 0
    set logic_names {}
    set logic_x {}
    set logic_y {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_standard_cell $inst] || [is_physical $master]} continue
        incr cells
        set name [plain_name [$inst getName]]
        if {[string match spare_* $name]} {
            incr spare_count
            if {[regexp {^spare_g([0-9][0-9])_([a-z0-9_]+)$} $name -> number kind] && [dict exists $cell_of $kind]} {
                dict set groups $number $kind $inst
            } else {
                lappend other_spares $name
            }
            continue
        }
        if {[$master getType] ne "CORE" || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        lappend logic_names $name
        lappend logic_x [expr {[$box xMin] + [$box xMax]}]
        lappend logic_y [expr {[$box yMin] + [$box yMax]}]
    }
    if {$cells == 0} { check_abort "no standard cells in the layout" }

    # Count by kind, and each group complete with the right cells
    set numbers [lsort [dict keys $groups]]
    set found [llength $numbers]
    set incomplete {}
    set wrong_cells {}
    set unplaced {}
    set by_kind {}
    foreach number $numbers {
        set members [dict get $groups $number]
        set missing {}
        foreach {kind cell tie} $spare_kinds {
            if {![dict exists $members $kind]} {
                lappend missing $kind
                continue
            }
            dict incr by_kind $kind
            set inst [dict get $members $kind]
            set master [[$inst getMaster] getName]
            if {$master ne $cell} { lappend wrong_cells "spare_g${number}_$kind is $master, not $cell" }
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} { lappend unplaced spare_g${number}_$kind }
        }
        if {[llength $missing]} { lappend incomplete "spare_g$number lacks [join $missing {, }]" }
    }
    set expected_numbers {}
    for {set n 0} {$n < $found} {incr n} { lappend expected_numbers [format %02d $n] }

    table_head "Spare groups"
    foreach {kind cell tie} $spare_kinds {
        set count [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]
        table_row "$kind ($cell)" $count $wanted_groups [expr {$count == $wanted_groups ? "ok" : "FAIL"}]
    }
    table_rule
    table_row "groups" $found $wanted_groups [expr {$found == $wanted_groups ? "ok" : "FAIL"}]
    table_row "incomplete groups" [llength $incomplete] 0 [expr {[llength $incomplete] ? "FAIL" : "ok"}]
    table_row "spares of the wrong cell" [llength $wrong_cells] 0 [expr {[llength $wrong_cells] ? "FAIL" : "ok"}]
    table_row "unplaced spares" [llength $unplaced] 0 [expr {[llength $unplaced] ? "FAIL" : "ok"}]
    table_row "other spare_* instances" [llength $other_spares] 0 [expr {[llength $other_spares] ? "FAIL" : "ok"}]
    table_row "standard cells (no taps, fill or decaps)" $cells "" ""
    table_row "spare cells" $spare_count "" ""
    if {$found == 0} {
        check_fail "no spare groups"
    } elseif {$found != $wanted_groups} {
        check_fail "$found spare groups, $wanted_groups expected"
    }
    if {$numbers ne $expected_numbers} {
        check_fail "groups not numbered 00 to [format %02d [expr {$found - 1}]] (found [short_list $numbers])"
    }
    if {[llength $incomplete]} { check_fail "incomplete groups: [short_list $incomplete]" }
    if {[llength $wrong_cells]} { check_fail "wrong cells: [short_list $wrong_cells]" }
    if {[llength $unplaced]} { check_fail "unplaced spares: [short_list $unplaced]" }
    if {[llength $other_spares]} { check_fail "spare_* instances of no group kind: [short_list $other_spares]" }
    judged_row "spare share of standard cells (%)" [expr {100.0 * $spare_count / $cells}] 1.0 3.0

    # Inputs on the group's own tie net, outputs free, tie nets reaching only their own group
    set misplaced_inputs {}
    set driving_outputs {}
    set bad_ties {}
    set flops 0
    set flops_tied 0
    set flops_free 0
    set tied_inputs 0
    foreach number $numbers {
        set members [dict get $groups $number]
        set tie_nets {}
        foreach tie {lo hi} {
            set net [$block findNet spare_g${number}_tie_$tie]
            dict set tie_nets $tie $net
            if {$net eq "NULL"} {
                lappend bad_ties "no net spare_g${number}_tie_$tie"
                continue
            }
            if {[$net getSigType] eq "CLOCK"} { lappend bad_ties "spare_g${number}_tie_$tie is a clock net" }
            if {[llength [$net getBTerms]]} { lappend bad_ties "spare_g${number}_tie_$tie reaches a port" }
            set drivers {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set name [plain_name [$inst getName]]
                if {[$iterm isOutputSignal]} {
                    lappend drivers $name/$pin
                    continue
                }
                set kind ""
                regexp "^spare_g${number}_(.+)\$" $name -> kind
                if {![dict exists $tie_of $kind] || [dict get $tie_of $kind] ne $tie} {
                    lappend bad_ties "spare_g${number}_tie_$tie reaches $name/$pin"
                }
            }
            if {$drivers ne [list spare_g${number}_[dict get $tie_drivers $tie]]} {
                if {![llength $drivers]} { set drivers nothing }
                lappend bad_ties "spare_g${number}_tie_$tie driven by [join $drivers {, }]"
            }
        }
        foreach {kind cell tie} $spare_kinds {
            if {$tie eq "out" || ![dict exists $members $kind]} continue
            set inst [dict get $members $kind]
            set own_net [dict get $tie_nets $tie]
            set flop [is_flop_kind $kind]
            set tied 1
            set free 1
            foreach iterm [$inst getITerms] {
                if {[is_supply_iterm $iterm]} continue
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm isInputSignal]} {
                    if {$net ne "NULL" && $net eq $own_net} {
                        incr tied_inputs
                        continue
                    }
                    set tied 0
                    set net_name [expr {$net eq "NULL" ? "no net" : [plain_name [$net getName]]}]
                    lappend misplaced_inputs "spare_g${number}_$kind/$pin on $net_name"
                } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    set free 0
                    lappend driving_outputs "spare_g${number}_$kind/$pin drives [plain_name [$net getName]]"
                }
            }
            if {$flop} {
                incr flops
                set pins [lsort [lmap iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    [$iterm getMTerm] getName
                }]]
                if {$tied && $pins eq [lsort $flop_inputs]} { incr flops_tied }
                if {$free} { incr flops_free }
            }
        }
    }

    table_head "Spare connections"
    table_row "inputs on their group's tie net" $tied_inputs "" ""
    table_row "inputs elsewhere" [llength $misplaced_inputs] 0 [expr {[llength $misplaced_inputs] ? "FAIL" : "ok"}]
    table_row "outputs with a load" [llength $driving_outputs] 0 [expr {[llength $driving_outputs] ? "FAIL" : "ok"}]
    table_row "tie net faults" [llength $bad_ties] 0 [expr {[llength $bad_ties] ? "FAIL" : "ok"}]
    table_row "spare flops" $flops [expr {2 * $found}] [expr {$flops == 2 * $found ? "ok" : "FAIL"}]
    table_row "  with CLK, D, SE and SI on tie_lo" $flops_tied $flops [expr {$flops_tied == $flops ? "ok" : "FAIL"}]
    table_row "  with QN unconnected" $flops_free $flops [expr {$flops_free == $flops ? "ok" : "FAIL"}]
    if {[llength $misplaced_inputs]} { check_fail "spare inputs off their tie net: [short_list $misplaced_inputs]" }
    if {[llength $driving_outputs]} { check_fail "spare outputs with a load: [short_list $driving_outputs]" }
    if {[llength $bad_ties]} { check_fail "tie nets: [short_list $bad_ties]" }
    if {$flops_tied != $flops} {
        check_fail "[expr {$flops - $flops_tied}] spare flops with a clock, data or scan pin off tie_lo"
    }

    # dont_touch from the final database: gates and tie cells set, flops clear
    set database [required_env SPARE_DB]
    set list_path [required_env SPARE_FLAGS]
    puts ""
    puts "database: $database"
    table_head "dont_touch in the final database"
    set listed 0
    if {![file readable $list_path]} {
        check_fail "no dont_touch list from $database (see [file rootname $list_path].log)"
        table_row "spares in the database" none "" FAIL
    } else {
        lassign [read_dont_touch_list $list_path [$block getName]] listed flags
    }
    if {$listed} {
        set layout_spares {}
        foreach number $numbers {
            dict for {kind inst} [dict get $groups $number] { dict set layout_spares spare_g${number}_$kind $kind }
        }
        foreach name $other_spares { dict set layout_spares $name "" }
        set only_database [lmap name [dict keys $flags] { if {[dict exists $layout_spares $name]} continue; set name }]
        set only_layout [lmap name [dict keys $layout_spares] { if {[dict exists $flags $name]} continue; set name }]
        set gates 0
        set gates_set 0
        set flop_count 0
        set flops_clear 0
        set wrong {}
        dict for {name kind} $layout_spares {
            if {$kind eq ""} continue
            set flag [expr {[dict exists $flags $name] ? [lindex [dict get $flags $name] 1] : ""}]
            if {[is_flop_kind $kind]} {
                incr flop_count
                if {$flag eq "0"} { incr flops_clear } elseif {$flag eq "1"} { lappend wrong "$name set" }
            } else {
                incr gates
                if {$flag eq "1"} { incr gates_set } elseif {$flag eq "0"} { lappend wrong "$name clear" }
            }
        }
        table_row "spares in the database" [dict size $flags] [dict size $layout_spares] \
            [expr {[dict size $flags] == [dict size $layout_spares] ? "ok" : "FAIL"}]
        table_row "gates and tie cells set" $gates_set $gates [expr {$gates_set == $gates ? "ok" : "FAIL"}]
        table_row "flops clear" $flops_clear $flop_count [expr {$flops_clear == $flop_count ? "ok" : "FAIL"}]
        if {[llength $only_database]} { check_fail "spares only in the database: [short_list $only_database]" }
        if {[llength $only_layout]} { check_fail "spares only in the DEF: [short_list $only_layout]" }
        if {[llength $wrong]} { check_fail "dont_touch wrong on [short_list [lsort $wrong]]" }
        if {[dict size $flags] == 0} { check_fail "no spares in the database" }
    }

    # Distance from every logic cell to its nearest group. The greatest Manhattan distance from a point to a
    # group's centres is the greatest of the group's extremes in x+y and x-y, taken against the point's own.
    set extremes {}
    foreach number $numbers {
        set sums {}
        set differences {}
        dict for {kind inst} [dict get $groups $number] {
            set box [$inst getBBox]
            set x [expr {[$box xMin] + [$box xMax]}]
            set y [expr {[$box yMin] + [$box yMax]}]
            lappend sums [expr {$x + $y}]
            lappend differences [expr {$x - $y}]
        }
        lappend extremes $number [tcl::mathfunc::max {*}$sums] [tcl::mathfunc::min {*}$sums] \
            [tcl::mathfunc::max {*}$differences] [tcl::mathfunc::min {*}$differences]
    }
    table_head "Distance to the nearest spare group"
    table_row "logic cells" [llength $logic_names] "" ""
    if {[llength $logic_names] == 0 || $found == 0} {
        check_fail "no logic cells or no groups to measure"
        return
    }
    set worst -1
    set worst_index 0
    set worst_group ""
    set index 0
    foreach x $logic_x y $logic_y {
        set sum [expr {$x + $y}]
        set difference [expr {$x - $y}]
        set nearest inf
        foreach {number sum_max sum_min difference_max difference_min} $extremes {
            set distance [expr {max($sum_max - $sum, $sum - $sum_min, $difference_max - $difference, \
                $difference - $difference_min)}]
            if {$distance < $nearest} {
                set nearest $distance
                set group $number
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_index $index
            set worst_group $group
        }
        incr index
    }
    set scale [expr {2.0 * $dbu}]
    judged_row "greatest distance (um)" [expr {$worst / $scale}] "" $distance_limit
    puts [format "  at %s (%.2f %.2f um), nearest group spare_g%s" [lindex $logic_names $worst_index] \
        [expr {[lindex $logic_x $worst_index] / $scale}] [expr {[lindex $logic_y $worst_index] / $scale}] $worst_group]
}

check_run run_spare_check
