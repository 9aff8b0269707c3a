# Spare cell groups for later metal-only fixes, created after global placement and before detailed placement and
# the clock tree.
#
# The core is cut into tiles of about TPF_SPARE_PITCH_X by TPF_SPARE_PITCH_Y um, counted from the core area and
# its rows as this level's floorplan gives them. A tile that holds at least TPF_SPARE_MIN_CELLS placed logic cells
# gets one group, which stands at the logic cell nearest to the tile's centre, outside macros, fences and any
# band that the level keeps clear (spare_keepout, where the level defines it). Detailed placement then legalizes
# the groups with the rest. Each group holds the cells of spare_kinds below, on two rows, with its own tie cells:
# every input is tied (the LVT gates and the flops to the tie-low cell, the SLVT gates to the tie-high cell) and
# every output is left unconnected. The gates and tie cells are dont_touch. The flops are not, since the tree
# builder stops on a dont_touch register; with their clock tied they are no sink of any clock and, with their scan
# input tied and their output free, in no chain.
#
# Names: instance spare_gNN_KIND and tie nets spare_gNN_tie_lo and spare_gNN_tie_hi, NN the group's number in
# the order of the tiles, west to east within each row of tiles, south to north.

namespace eval spares {
    # kind, cell, tie net of the inputs
    variable kinds {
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
    }
    variable tie_lo_cell TIELOx1_ASAP7_75t_L
    variable tie_hi_cell TIEHIx1_ASAP7_75t_L
}

proc spares::is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { return 0 }
    if {[string match spare_* [$inst getName]]} { return 0 }
    return [expr {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"}]
}

# Boxes, in dbu, where no group may stand: macros with a halo, and the fences' boxes
proc spares::obstacles {block halo} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc spares::inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

proc spares::insert {} {
    variable kinds
    variable tie_lo_cell
    variable tie_hi_cell
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set pitch_x [expr {$::env(TPF_SPARE_PITCH_X) * $dbu}]
    set pitch_y [expr {$::env(TPF_SPARE_PITCH_Y) * $dbu}]
    set min_cells $::env(TPF_SPARE_MIN_CELLS)

    # Tiles from the core area: whole numbers of tiles, each as near the pitch as the core allows
    set width [expr {[$core xMax] - [$core xMin]}]
    set height [expr {[$core yMax] - [$core yMin]}]
    set columns [expr {max(1, int(round(double($width) / $pitch_x)))}]
    set tile_rows [expr {max(1, int(round(double($height) / $pitch_y)))}]
    set tile_w [expr {double($width) / $columns}]
    set tile_h [expr {double($height) / $tile_rows}]

    set halo [expr {round(2.0 * $dbu)}]
    set blocked [obstacles $block $halo]
    set keepout {}
    if {[info procs ::spare_keepout] ne ""} {
        set keepout [::spare_keepout]
    }

    # Placed logic by tile, with the cells that a group may stand at
    array set count {}
    array set candidates {}
    foreach inst [$block getInsts] {
        if {![is_logic $inst]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set i [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_w)))}]
        set j [expr {min($tile_rows - 1, max(0, int(($y - [$core yMin]) / $tile_h)))}]
        incr count($i,$j)
        if {[$inst getGroup] eq "NULL" && ![inside $x $y $blocked] && ![inside $x $y $keepout]} {
            lappend candidates($i,$j) [list $x $y]
        }
    }

    # Rows by their lower edge, with their orientation, for the two rows of a group
    array set orient_of {}
    foreach row [$block getRows] {
        set orient_of([[$row getBBox] yMin]) [$row getOrient]
        set row_height [[$row getSite] getHeight]
    }

    set lo_master [$db findMaster $tie_lo_cell]
    set hi_master [$db findMaster $tie_hi_cell]
    if {$lo_master eq "NULL" || $hi_master eq "NULL"} {
        error "spares: tie cells $tie_lo_cell or $tie_hi_cell not in the libraries"
    }
    set group 0
    set created 0
    for {set j 0} {$j < $tile_rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            if {![info exists count($i,$j)] || $count($i,$j) < $min_cells} continue
            if {![info exists candidates($i,$j)]} continue
            set cx [expr {[$core xMin] + ($i + 0.5) * $tile_w}]
            set cy [expr {[$core yMin] + ($j + 0.5) * $tile_h}]
            set best ""
            set best_distance inf
            foreach candidate $candidates($i,$j) {
                lassign $candidate x y
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $candidate
                }
            }
            lassign $best gx gy
            set name [format "spare_g%02d" $group]

            # The group's row: the row under its point, and the one above it
            set base_y [expr {[$core yMin] + int(($gy - [$core yMin]) / $row_height) * $row_height}]
            set y_of [list $base_y [expr {$base_y + $row_height}]]
            if {[lindex $y_of 1] + $row_height > [$core yMax]} {
                set y_of [list [expr {$base_y - $row_height}] $base_y]
            }

            set lo_net [odb::dbNet_create $block ${name}_tie_lo]
            set hi_net [odb::dbNet_create $block ${name}_tie_hi]
            set members {}
            set lo [odb::dbInst_create $block $lo_master ${name}_tielo]
            [$lo findITerm L] connect $lo_net
            set hi [odb::dbInst_create $block $hi_master ${name}_tiehi]
            [$hi findITerm H] connect $hi_net
            lappend members $lo $hi
            foreach {kind cell tie} $kinds {
                set master [$db findMaster $cell]
                if {$master eq "NULL"} {
                    error "spares: $cell not in the libraries"
                }
                set inst [odb::dbInst_create $block $master ${name}_$kind]
                set net [expr {$tie eq "lo" ? $lo_net : $hi_net}]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    if {[$mterm getIoType] eq "INPUT"} {
                        $iterm connect $net
                    }
                }
                lappend members $inst
            }

            # Two rows, centred on the group's point; cells alternate between them to keep both short
            set widths {0 0}
            set row_cells {{} {}}
            foreach inst $members {
                set r [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
                lset row_cells $r [concat [lindex $row_cells $r] [list $inst]]
                lset widths $r [expr {[lindex $widths $r] + [[$inst getMaster] getWidth]}]
            }
            for {set r 0} {$r < 2} {incr r} {
                set x [expr {round($gx - [lindex $widths $r] / 2.0)}]
                set y [lindex $y_of $r]
                if {![info exists orient_of($y)]} {
                    error "spares: no row at y = [expr {double($y) / $dbu}] um for $name"
                }
                set orient $orient_of($y)
                foreach inst [lindex $row_cells $r] {
                    $inst setOrient $orient
                    $inst setLocation $x $y
                    $inst setPlacementStatus PLACED
                    set x [expr {$x + [[$inst getMaster] getWidth]}]
                }
            }
            foreach inst $members {
                if {![string match *_dff_* [$inst getName]]} {
                    $inst setDoNotTouch 1
                }
                incr created
            }
            $lo_net setDoNotTouch 1
            $hi_net setDoNotTouch 1
            puts [format "spares: group %s in tile %d,%d with %d logic cells, at %.2f %.2f um" \
                $name $i $j $count($i,$j) [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}]]
            incr group
        }
    }
    set logic 0
    foreach inst [$block getInsts] {
        if {[is_logic $inst]} { incr logic }
    }
    puts [format "spares: %d groups of %d cells, %d cells, on %d by %d tiles of %.2f by %.2f um, beside %d logic cells" \
        $group [expr {[llength $kinds] / 3 + 2}] $created $columns $tile_rows \
        [expr {$tile_w / $dbu}] [expr {$tile_h / $dbu}] $logic]
}

spares::insert
