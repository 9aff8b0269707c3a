# Floorplan check of a placed lane or top
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] floorplan_targets.tcl]

set level [required_env CHECK_LEVEL]
if {[lsearch -exact {lane top} $level] < 0} { check_abort "CHECK_LEVEL must be lane or top" }
set routing_only [expr {[info exists ::env(FLOORPLAN_PARTS)] && $::env(FLOORPLAN_PARTS) eq "routing"}]
check_begin [expr {$routing_only ? "routing_$level" : "floorplan_$level"}]

# Flow settings
proc read_flow_settings {path} {
    set settings {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(?:export\s+|override\s+export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
            dict set settings $key $value
        }
    }
    close $channel
    return $settings
}

proc setting {settings key} {
    if {![dict exists $settings $key] || [dict get $settings $key] eq ""} {
        check_fail "flow setting $key is missing"
        return ""
    }
    return [dict get $settings $key]
}

proc layer_level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} { check_abort "no layer $name in the technology" }
    return [$layer getRoutingLevel]
}

proc box_um {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

proc inside {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 >= $bx0 - 1e-6 && $ay0 >= $by0 - 1e-6 && $ax1 <= $bx1 + 1e-6 && $ay1 <= $by1 + 1e-6}
}

proc center {box} {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

# Edge of a macro that carries its signal pins, from its LEF pin shapes and its orientation
proc pin_edge {inst} {
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set ux0 1e9; set uy0 1e9; set ux1 -1e9; set uy1 -1e9
    foreach mterm [$master getMTerms] {
        if {[lsearch -exact {POWER GROUND} [$mterm getSigType]] >= 0} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                lassign [box_um $shape] x0 y0 x1 y1
                set ux0 [expr {min($ux0, $x0)}]; set uy0 [expr {min($uy0, $y0)}]
                set ux1 [expr {max($ux1, $x1)}]; set uy1 [expr {max($uy1, $y1)}]
            }
        }
    }
    if {$ux0 > $ux1} { return none }
    set band 1.0
    if {$ux1 - $ux0 <= $band && $ux0 <= $band} {
        set edge W
    } elseif {$ux1 - $ux0 <= $band && $width - $ux1 <= $band} {
        set edge E
    } elseif {$uy1 - $uy0 <= $band && $uy0 <= $band} {
        set edge S
    } elseif {$uy1 - $uy0 <= $band && $height - $uy1 <= $band} {
        set edge N
    } else {
        return several
    }
    switch [$inst getOrient] {
        R0 { return $edge }
        MY { return [string map {W E E W} $edge] }
        MX { return [string map {N S S N} $edge] }
        R180 { return [string map {W E E W N S S N} $edge] }
        default { return rotated }
    }
}

# Rectangle of the given depth in front of an edge of a box
proc in_front {box edge depth} {
    lassign $box x0 y0 x1 y1
    switch $edge {
        W { list [expr {$x0 - $depth}] $y0 $x0 $y1 }
        E { list $x1 $y0 [expr {$x1 + $depth}] $y1 }
        S { list $x0 [expr {$y0 - $depth}] $x1 $y0 }
        N { list $x0 $y1 $x1 [expr {$y1 + $depth}] }
    }
}

proc opposite {edge} { string map {W E E W N S S N} $edge }

# Utilization of a floorplan DEF of the same die, from its components and the masters already read
proc start_utilization {path die core_area} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]
        || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
        check_abort "no units or die area in $path"
    }
    set start_die [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($units)}}]
    foreach a $start_die b $die {
        if {abs($a - $b) > 0.01} { check_abort "$path has another die than the layout" }
    }
    set first [string first "\nCOMPONENTS " $text]
    set last [string first "\nEND COMPONENTS" $text]
    if {$first < 0 || $last < $first} { check_abort "no components in $path" }
    set area 0.0
    set count 0
    foreach {match master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} [string range $text $first $last]] {
        set cell [[ord::get_db] findMaster $master]
        if {$cell eq "NULL"} { check_abort "$path places $master, which no LEF defines" }
        if {[$cell getType] eq "CORE_SPACER" || [string match DECAP* $master]} continue
        set area [expr {$area + [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
        incr count
    }
    if {$count == 0} { check_abort "no cells in $path" }
    table_row "first floorplan: cells and macros (um2)" [format %.1f $area] "" ""
    return [expr {100.0 * $area / $core_area}]
}

proc run_floorplan_check {} {
    global level
    set lane_lef {}
    if {$level eq "top"} { set lane_lef [list [required_env LANE_LEF]] }
    set block [read_layout FLOORPLAN_DEF $lane_lef]
    set settings [read_flow_settings [required_file FLOW_CONFIG]]

    # A routed layout is checked for its routing layers alone
    if {$::routing_only} {
        check_routing_layers $block $settings 1
        return
    }
    set core [box_um [$block getCoreArea]]
    set die [box_um [$block getDieArea]]
    lassign $core cx0 cy0 cx1 cy1
    lassign $die dx0 dy0 dx1 dy1
    set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
    if {$core_area <= 0} { check_abort "the layout has no core area" }

    # Utilization
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[string match BLOCK* $type]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
            if {![$inst isPlaced]} { incr unplaced }
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    table_head "Utilization"
    table_row "core area (um2)" [format %.1f $core_area] "" ""
    table_row "cells and taps (um2)" [format %.1f $cell_area] "" ""
    table_row "macros (um2)" [format %.1f $macro_area] "" ""
    table_row "unplaced cells" $unplaced 0 [expr {$unplaced ? "FAIL" : "ok"}]
    if {$cells == 0} { check_fail "the layout holds no standard cells" }
    if {$unplaced} { check_fail "$unplaced cells are not placed" }
    table_row "utilization (%)" [format %.1f $utilization] "no target" ""

    # The lane's target holds for its first floorplan, before placement adds its buffers
    if {$level eq "lane"} {
        set start [start_utilization [required_file FLOORPLAN_START_DEF] $die $core_area]
        set target $targets::lane_utilization_pct
        set tolerance $targets::lane_utilization_tolerance_pct
        judged_row "utilization at the first floorplan (%)" $start [expr {$target - $tolerance}] \
            [expr {$target + $tolerance}] %.1f
    }

    # Macros
    set srams {}
    set lanes {}
    foreach inst [$block getInsts] {
        if {![is_block $inst]} continue
        set master [[$inst getMaster] getName]
        if {$master eq $targets::lane_master} { lappend lanes $inst } else { lappend srams $inst }
    }
    set expected [expr {$level eq "lane" ? $targets::lane_srams : $targets::top_srams}]
    table_head "SRAMs"
    foreach {master count} $expected {
        set found [llength [lsearch -all -inline -exact [lmap inst $srams {[$inst getMaster] getName}] $master]]
        table_row "$master instances" $found $count [expr {$found == $count ? "ok" : "FAIL"}]
        if {$found != $count} { check_fail "$found instances of $master, $count expected" }
    }
    set obstacles [lmap inst [concat $srams $lanes] {box_um [$inst getBBox]}]
    # An alley is free space in front of a pin edge beyond the SRAM keep-out, at least a row height wide
    set halo [setting $settings MACRO_ROWS_HALO_X]
    set rows [$block getRows]
    if {$halo eq "" || [llength $rows] == 0} { check_abort "no SRAM keep-out setting or no rows" }
    set alley [expr {$halo + [microns [[[lindex $rows 0] getSite] getHeight]]}]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
        set name [plain_name [$inst getName]]
        set box [box_um [$inst getBBox]]
        set orient [$inst getOrient]
        set edge [pin_edge $inst]
        set verdict ok
        if {![$inst isPlaced]} {
            set verdict FAIL
            check_fail "$name is not placed"
        }
        if {[lsearch -exact $targets::sram_orientations $orient] < 0} {
            set verdict FAIL
            check_fail "$name is $orient, not one of $targets::sram_orientations"
        }
        if {[lsearch -exact {W E N S} $edge] >= 0} {
            set front [in_front $box $edge $alley]
            set blocked [expr {![inside $front $core]}]
            foreach other $obstacles {
                if {$other ne $box && [overlaps $front $other]} { set blocked 1 }
            }
            if {$blocked} {
                set verdict FAIL
                check_fail "$name pin edge $edge has no [format %.2f $alley] um alley in front"
            }
        } else {
            set verdict FAIL
            check_fail "$name pins lie on $edge edges"
        }
        lassign $box x0 y0 x1 y1
        table_row "$name" "$orient pins $edge" "at [format %.1f,%.1f $x0 $y0]" $verdict
    }

    if {$level eq "lane"} {
        check_lane_srams $srams $core
    } else {
        check_sram_pairs $srams
        check_lane_row $lanes $core $srams
    }

    # Keep-outs
    table_head "Keep-outs"
    set halo_x [setting $settings MACRO_ROWS_HALO_X]
    set halo_y [setting $settings MACRO_ROWS_HALO_Y]
    if {$halo_x ne "" && $halo_y ne ""} {
        set intruders 0
        set halos [lmap inst $srams {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]
        }]
        foreach inst [$block getInsts] {
            if {![is_standard_cell $inst] || ![$inst isPlaced]} continue
            set box [box_um [$inst getBBox]]
            foreach halo $halos {
                if {[overlaps $box $halo]} {
                    incr intruders
                    if {$intruders <= 3} { puts "  in an SRAM halo: [plain_name [$inst getName]]" }
                    break
                }
            }
        }
        table_row "cells within $halo_x x $halo_y um of SRAMs" $intruders 0 [expr {$intruders ? "FAIL" : "ok"}]
        if {$intruders} { check_fail "$intruders cells in the SRAM halo" }
    }
    if {$level eq "lane"} {
        check_capture_fence $block
        check_boundary_registers $block [lmap bterm [$block getBTerms] {
            if {![regexp $targets::lane_boundary_ports [$bterm getName]]} continue
            set bterm
        }]
    } else {
        set iterms {}
        foreach lane $lanes {
            foreach iterm [$lane getITerms] {
                if {[regexp $targets::top_boundary_pins [[$iterm getMTerm] getName]]} { lappend iterms $iterm }
            }
        }
        check_boundary_registers $block $iterms
    }

    # Pin sides
    check_pin_sides $block $die $lanes

    # Routing layers
    check_routing_layers $block $settings
}

proc check_lane_srams {srams core} {
    lassign $core cx0 cy0 cx1 cy1
    set middle [expr {($cx0 + $cx1) / 2.0}]
    set flush $targets::sram_flush_max_um
    set lists {}
    set queues {}
    set trackers {}
    foreach inst $srams {
        switch [[$inst getMaster] getName] {
            fakeram_256x128 { lappend lists $inst }
            fakeram_256x64 { lappend queues $inst }
            fakeram7_128x64 { lappend trackers $inst }
        }
    }
    table_head "Lane SRAM places"
    set west_list {}
    foreach inst $lists {
        set name [plain_name [$inst getName]]
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set side [expr {($x0 + $x1) / 2.0 < $middle ? "west" : "east"}]
        if {$side eq "west"} {
            set west_list $inst
            set want MY
            set gap [expr {$x0 - $cx0}]
        } else {
            set want R0
            set gap [expr {$cx1 - $x1}]
        }
        set south [expr {$y0 - $cy0}]
        set ok [expr {[$inst getOrient] eq $want && $gap <= $flush && $south <= $flush}]
        table_row "list $name" "$side [$inst getOrient]" "$want, flush" [expr {$ok ? "ok" : "FAIL"}]
        if {!$ok} {
            check_fail "list SRAM $name must stand $want flush with the $side edge at the south end"
        }
    }
    if {[llength $lists] == 2 && [llength [lsort -unique [lmap inst $lists {$inst getOrient}]]] != 2} {
        check_fail "the list SRAMs do not stand on opposite edges"
    }
    foreach inst $trackers {
        set name [plain_name [$inst getName]]
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set above [expr {$west_list ne "" && $y0 >= [microns [[$west_list getBBox] yMax]]}]
        set ok [expr {[$inst getOrient] eq "MY" && $x0 - $cx0 <= $flush && $above}]
        table_row "tracker $name" "[$inst getOrient]" "MY, west, above" [expr {$ok ? "ok" : "FAIL"}]
        if {!$ok} { check_fail "tracker SRAM $name must stand MY on the west edge above list SRAM 0" }
    }
    set rows [lsort -unique [lmap inst $queues {lindex [$inst getLocation] 1}]]
    set by_x [lsort -integer -index 0 [lmap inst $queues {list [lindex [$inst getLocation] 0] $inst}]]
    foreach entry $by_x want $targets::queue_orientations {
        set inst [lindex $entry 1]
        if {$inst eq ""} break
        set name [plain_name [$inst getName]]
        lassign [center [box_um [$inst getBBox]]] x y
        set ok [expr {$y > ($cy0 + [lindex $core 3]) / 2.0 && [llength $rows] == 1}]
        table_row "queue $name" [format "y %.1f" $y] "north, one row" [expr {$ok ? "ok" : "FAIL"}]
        if {!$ok} { check_fail "queue SRAM $name must stand in one row in the north half" }
        set ok [expr {[$inst getOrient] eq $want}]
        table_row "queue $name" [$inst getOrient] $want [expr {$ok ? "ok" : "FAIL"}]
        if {!$ok} { check_fail "queue SRAM $name is [$inst getOrient], $want in its place from the west" }
    }
}

# Top SRAMs stand in back-to-back pairs, MY beside R0, each pin edge facing away from its partner
proc check_sram_pairs {srams} {
    table_head "Top SRAM pairs"
    set unpaired {}
    foreach inst $srams {
        set box [box_um [$inst getBBox]]
        set back [opposite [pin_edge $inst]]
        set behind [in_front $box $back $targets::sram_pair_gap_max_um]
        set partner ""
        foreach other $srams {
            if {$other eq $inst} continue
            set other_box [box_um [$other getBBox]]
            if {[overlaps $behind $other_box] && [opposite [pin_edge $other]] eq [opposite $back]
                && [lsort [list [$inst getOrient] [$other getOrient]]] eq {MY R0}} {
                set partner $other
            }
        }
        if {$partner eq ""} {
            lappend unpaired [plain_name [$inst getName]]
        } else {
            table_row [plain_name [$inst getName]] [$inst getOrient] "beside [plain_name [$partner getName]]" ok
        }
    }
    # Nine SRAMs leave one alone
    set allowed [expr {[llength $srams] % 2}]
    table_row "SRAMs without a partner" [llength $unpaired] "<= $allowed" \
        [expr {[llength $unpaired] <= $allowed ? "ok" : "FAIL"}]
    if {[llength $unpaired] > $allowed} { check_fail "SRAMs not in back-to-back pairs: [join $unpaired {, }]" }
}

proc check_lane_row {lanes core srams} {
    table_head "Lane partitions"
    lassign $core cx0 cy0 cx1 cy1
    if {[llength $lanes] != $targets::lane_count} {
        check_fail "[llength $lanes] lane partitions, $targets::lane_count expected"
        table_row "lane partitions" [llength $lanes] $targets::lane_count FAIL
        return
    }
    set by_x [lsort -real -index 0 [lmap inst $lanes {list [microns [lindex [$inst getLocation] 0]] $inst}]]
    set previous ""
    set column 0
    foreach entry $by_x {
        set inst [lindex $entry 1]
        set name [plain_name [$inst getName]]
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set verdict ok
        if {![regexp {([0-9]+)$} $name -> number] || $number != $column} {
            set verdict FAIL
            check_fail "$name stands in column $column"
        }
        if {[$inst getOrient] ne $targets::lane_orientation} {
            set verdict FAIL
            check_fail "$name is [$inst getOrient], not $targets::lane_orientation"
        }
        set north [expr {$cy1 - $y1}]
        if {$north > $targets::lane_north_gap_max_um || $north < 0} {
            set verdict FAIL
            check_fail "$name lies [format %.2f $north] um below the north edge"
        }
        table_row $name "x [format %.1f $x0]" "north [format %.2f $north]" $verdict
        if {$previous ne ""} {
            set channel [expr {$x0 - [microns [[$previous getBBox] xMax]]}]
            judged_row "channel [plain_name [$previous getName]] to $name (um)" $channel 0 $targets::lane_channel_max_um
            if {[lindex [$previous getLocation] 1] != [lindex [$inst getLocation] 1]} {
                check_fail "$name is not in one row with [plain_name [$previous getName]]"
            }
        }
        set previous $inst
        incr column
    }
    set lane_bottom [tcl::mathfunc::min {*}[lmap inst $lanes {microns [[$inst getBBox] yMin]}]]
    foreach inst $srams {
        if {[microns [[$inst getBBox] yMax]] > $lane_bottom} {
            check_fail "SRAM [plain_name [$inst getName]] reaches into the lane row"
        }
    }
}

proc register_master {inst} {
    regexp $targets::register_masters [[$inst getMaster] getName]
}

proc pass_through {inst} {
    regexp $targets::buffer_masters [[$inst getMaster] getName]
}

# Registers that a net reaches forward (the registers it feeds) or backward (the register that drives it),
# through buffers and inverters and through at most the given number of other gates ("" for any number).
# Clock gates count as registers, because their latch takes the enable.
proc registers_at {net direction {gates 0}} {
    set found {}
    set seen {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net used
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set is_input [$iterm isInputSignal]
            if {$direction eq "forward" && !$is_input} continue
            if {$direction eq "backward" && $is_input} continue
            if {[register_master $inst] || [regexp $targets::clock_gate_masters [[$inst getMaster] getName]]} {
                lappend found $inst
                continue
            }
            if {![is_standard_cell $inst]} continue
            set step [expr {[pass_through $inst] ? 0 : 1}]
            if {$gates ne "" && $used + $step > $gates} continue
            foreach other [$inst getITerms] {
                if {[is_supply_iterm $other]} continue
                if {($direction eq "forward") != [$other isInputSignal]} {
                    lappend queue [list [$other getNet] [expr {$used + $step}]]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Every signal between a lane and the top is registered on both sides, within the limit of its pin. The
# sending side drives the pin from a register through buffers and inverters only. The receiving side may put
# logic in front of its registers (a valid/ready receiver takes pix_ready into the enables of its output and
# skid registers), but every register that the pin reaches through that logic must stand within the limit, so
# that no path from the other level runs farther. Distances are taken along x plus along y, as a wire runs.
proc check_boundary_registers {block pins} {
    set limit $targets::boundary_register_max_um
    set figures {}
    set missing {}
    foreach pin $pins {
        set net [$pin getNet]
        lassign [center [box_um [$pin getBBox]]] px py
        if {[string match *dbBTerm* $pin]} {
            set name [$pin getName]
            set sending [expr {[$pin getIoType] eq "OUTPUT"}]
        } else {
            set name "[plain_name [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
            # A lane input is sent by the top, a lane output received by it
            set sending [$pin isInputSignal]
        }
        if {$sending} {
            set registers [registers_at $net backward 0]
        } else {
            set registers [registers_at $net forward ""]
        }
        if {[llength $registers] == 0} {
            lappend missing "$name [expr {$sending ? {not driven by a register} : {reaches no register}}]"
            continue
        }
        set farthest -1
        foreach register $registers {
            lassign [center [box_um [$register getBBox]]] rx ry
            set distance [expr {abs($rx - $px) + abs($ry - $py)}]
            if {$distance > $farthest} {
                set farthest $distance
                set farthest_name [plain_name [$register getName]]
            }
        }
        lappend figures [list $farthest $name $farthest_name [llength $registers]]
    }
    set figures [lsort -real -decreasing -index 0 $figures]
    set over [llength [lmap row $figures { if {[lindex $row 0] <= $limit} continue; set row }]]
    table_row "boundary pins traced" [llength $pins] "" ""
    table_row "pins without their register" [llength $missing] 0 [expr {[llength $missing] ? "FAIL" : "ok"}]
    foreach item [lrange $missing 0 4] { puts "  $item" }
    if {[llength $pins] == 0} { check_fail "no boundary pins found" }
    if {[llength $missing]} { check_fail "[llength $missing] pins without their register: [join [lrange $missing 0 2] {, }]" }
    if {[llength $figures] == 0} return
    table_row "pins with a register beyond $limit um" $over 0 [expr {$over ? "FAIL" : "ok"}]
    judged_row "farthest register from its pin (um)" [lindex $figures 0 0] "" $limit %.1f
    foreach row [lrange $figures 0 4] {
        lassign $row distance name register count
        puts [format "  %6.1f um  %s to %s (%d registers)" $distance $name $register $count]
    }
}

proc check_capture_fence {block} {
    set flops {}
    set xs {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^(rx_data|rx_valid)} [$bterm getName]]} continue
        lappend xs {*}[lindex [center [box_um [$bterm getBBox]]] 0]
        lappend flops {*}[registers_at [$bterm getNet] forward]
    }
    set flops [lsort -unique $flops]
    judged_row "capture flops" [llength $flops] $targets::capture_flops $targets::capture_flops %d
    set fence ""
    foreach region [$block getRegions] {
        if {[$region getRegionType] ne "EXCLUSIVE"} continue
        set members [lmap inst [$region getRegionInsts] {set inst}]
        foreach group [$region getGroups] { lappend members {*}[$group getInsts] }
        if {[llength $flops] > 0 && [lsearch -exact $members [lindex $flops 0]] >= 0} { set fence $region }
    }
    if {$fence eq ""} {
        table_row "capture fence" none "fence" FAIL
        check_fail "no fence holds the capture flops"
        return
    }
    set boxes [lmap box [$fence getBoundaries] {box_um $box}]
    set outside 0
    foreach flop $flops {
        set box [box_um [$flop getBBox]]
        set held 0
        foreach region_box $boxes { if {[inside $box $region_box]} { set held 1 } }
        if {!$held} { incr outside }
    }
    set die_top [microns [[$block getDieArea] yMax]]
    set fence_top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set fence_x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set fence_x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    table_row "capture fence [$fence getName]" "[llength $boxes] boxes" "" ""
    table_row "capture flops outside it" $outside 0 [expr {$outside ? "FAIL" : "ok"}]
    if {$outside} { check_fail "$outside capture flops outside their fence" }
    judged_row "fence below the north edge (um)" [expr {$die_top - $fence_top}] "" $targets::capture_fence_north_max_um
    if {[llength $xs] && ([tcl::mathfunc::max {*}$xs] < $fence_x0 || [tcl::mathfunc::min {*}$xs] > $fence_x1)} {
        check_fail "the capture fence does not lie under the rx_ pins"
    }
}

proc pin_side {box die} {
    lassign $box x0 y0 x1 y1
    lassign $die dx0 dy0 dx1 dy1
    set distances [list W [expr {$x0 - $dx0}] E [expr {$dx1 - $x1}] S [expr {$y0 - $dy0}] N [expr {$dy1 - $y1}]]
    set side ""
    set nearest 1e9
    foreach {edge distance} $distances {
        if {$distance < $nearest} {
            set nearest $distance
            set side $edge
        }
    }
    if {$nearest > 0.5} { return inside }
    return $side
}

proc check_pin_sides {block die lanes} {
    global level
    table_head "Pin sides"
    if {$level eq "lane"} {
        set rules [lmap {pattern side} $targets::lane_pin_sides {list $pattern $side {}}]
    } else {
        set rules [lmap {pattern side place} $targets::top_pin_sides {list $pattern $side $place}]
    }
    set lane_span {}
    foreach inst $lanes {
        regexp {([0-9]+)$} [plain_name [$inst getName]] -> number
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        dict set lane_span $number [list $x0 $x1]
    }
    set counts {}
    set wrong {}
    set pins 0
    foreach bterm [$block getBTerms] {
        if {[lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0} continue
        set name [$bterm getName]
        incr pins
        set rule ""
        foreach candidate $rules {
            if {[regexp [lindex $candidate 0] $name]} {
                set rule $candidate
                break
            }
        }
        if {$rule eq ""} {
            lappend wrong "$name has no side"
            continue
        }
        lassign $rule pattern side place
        set bpins [$bterm getBPins]
        if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
            lappend wrong "$name is not placed"
            continue
        }
        set box [box_um [$bterm getBBox]]
        set found [pin_side $box $die]
        dict incr counts "$pattern $side"
        if {$found ne $side} {
            lappend wrong "$name on $found, not $side"
            continue
        }
        lassign [center $box] x y
        if {$place eq "LANE"} {
            regexp $pattern $name -> number
            if {![dict exists $lane_span $number]} {
                lappend wrong "$name: no lane $number"
            } else {
                lassign [dict get $lane_span $number] x0 x1
                if {$x < $x0 || $x > $x1} { lappend wrong "$name not above lane $number" }
            }
        } elseif {$place eq "SW"} {
            if {![dict exists $lane_span 0]} {
                lappend wrong "$name: no lane 0"
            } else {
                lassign [dict get $lane_span 0] x0 x1
                if {$x > ($x0 + $x1) / 2.0} { lappend wrong "$name not at the southwest corner" }
            }
        }
    }
    dict for {rule count} $counts { table_row "pins $rule" $count "" "" }
    if {$level eq "lane"} { check_rx_clock_middle $block }
    table_row "pins off their side" [llength $wrong] 0 [expr {[llength $wrong] ? "FAIL" : "ok"}]
    foreach item [lrange $wrong 0 9] { puts "  $item" }
    if {$pins == 0} { check_fail "the layout has no signal pins" }
    if {[llength $wrong]} { check_fail "pins off their side: [join [lrange $wrong 0 4] {, }]" }
}

# rx_clk stands among the link's data pins
proc check_rx_clock_middle {block} {
    set clock [$block findBTerm rx_clk]
    if {$clock eq "NULL"} {
        check_fail "no rx_clk pin"
        return
    }
    set xs {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^rx_data} [$bterm getName]]} { lappend xs [lindex [center [box_um [$bterm getBBox]]] 0] }
    }
    set x [lindex [center [box_um [$clock getBBox]]] 0]
    set ok [expr {[llength $xs] && $x > [tcl::mathfunc::min {*}$xs] && $x < [tcl::mathfunc::max {*}$xs]}]
    table_row "rx_clk among rx_data pins" [format %.2f $x] "" [expr {$ok ? "ok" : "FAIL"}]
    if {!$ok} { check_fail "rx_clk is not among the rx_data pins" }
}

proc check_routing_layers {block settings {routed_layout 0}} {
    global level
    set signal_top [set targets::${level}_top_signal_layer]
    set supply_top [set targets::${level}_top_supply_layer]
    set signal_limit [layer_level $signal_top]
    set supply_limit [layer_level $supply_top]
    table_head "Routing layers"

    # Settings of the flow
    set max_layer [setting $settings MAX_ROUTING_LAYER]
    if {$max_layer ne ""} {
        set ok [expr {[layer_level $max_layer] <= $signal_limit}]
        table_row "flow MAX_ROUTING_LAYER" $max_layer "<= $signal_top" [expr {$ok ? "ok" : "FAIL"}]
        if {!$ok} { check_fail "MAX_ROUTING_LAYER $max_layer is above $signal_top" }
    }
    set flow_dir [file dirname $::env(FLOW_CONFIG)]
    foreach script [glob -nocomplain -directory $flow_dir *.tcl] {
        set channel [open $script]
        set text [read $channel]
        close $channel
        foreach {match low high} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+\{?(\w+)-(\w+)} $text] {
            set ok [expr {[layer_level $high] <= $signal_limit}]
            table_row "[file tail $script] signal layers" $low-$high "<= $signal_top" [expr {$ok ? "ok" : "FAIL"}]
            if {!$ok} { check_fail "[file tail $script] routes signals up to $high" }
        }
    }

    # Pins
    set high_pins {}
    foreach bterm [$block getBTerms] {
        if {[lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_limit} {
                    lappend high_pins "[$bterm getName] on [$layer getName]"
                }
            }
        }
    }
    table_row "signal pins above $signal_top" [llength $high_pins] 0 [expr {[llength $high_pins] ? "FAIL" : "ok"}]
    if {[llength $high_pins]} { check_fail "signal pins above $signal_top: [join [lrange $high_pins 0 3] {, }]" }

    # Supply and signal wires
    set supply_layers {}
    set supply_wires 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                incr supply_wires
                dict incr supply_layers [$layer getName]
            }
        }
    }
    set high_supply [lmap {name count} $supply_layers {
        if {[layer_level $name] <= $supply_limit} continue
        set name
    }]
    table_row "supply wire layers" [join [lsort -dictionary [dict keys $supply_layers]] ,] "<= $supply_top" \
        [expr {[llength $high_supply] || $supply_wires == 0 ? "FAIL" : "ok"}]
    if {$supply_wires == 0} { check_fail "the layout has no supply wires" }
    if {[llength $high_supply]} { check_fail "supply wires on [join $high_supply ,] above $supply_top" }

    set high_wires 0
    set routed 0
    set signal_layers {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr routed
        set high 0
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
            dict set signal_layers [$layer getName] 1
            if {[$layer getRoutingLevel] > $signal_limit} { set high 1 }
        }
        incr high_wires $high
    }
    if {$routed} {
        table_row "signal wire layers" [join [lsort -dictionary [dict keys $signal_layers]] ,] "<= $signal_top" ""
    }
    table_row "routed signal nets" $routed "" [expr {$routed || !$routed_layout ? "" : "FAIL"}]
    if {$routed_layout && $routed == 0} { check_fail "the routed layout has no signal wires" }
    table_row "signal nets above $signal_top" $high_wires 0 [expr {$high_wires ? "FAIL" : "ok"}]
    if {$high_wires} { check_fail "$high_wires signal nets routed above $signal_top" }
}

check_run run_floorplan_check
