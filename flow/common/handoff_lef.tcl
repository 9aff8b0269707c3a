# Hand-off abstract, fixed against the routed database

# Routing layers that the block uses: its cells' pins and obstructions, supply stripes, ports, and the range of
# its signal routing
proc handoff_used_layers {block} {
    set used {}
    set masters {}
    foreach instance [$block getInsts] {
        dict set masters [[$instance getMaster] getName] [$instance getMaster]
    }
    foreach master [dict values $masters] {
        set boxes [$master getObstructions]
        foreach terminal [$master getMTerms] {
            foreach pin [$terminal getMPins] {
                lappend boxes {*}[$pin getGeometry]
            }
        }
        foreach box $boxes {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} { dict set used [$layer getName] 1 }
        }
    }
    foreach net [$block getNets] {
        foreach special_wire [$net getSWires] {
            foreach segment [$special_wire getWires] {
                if {[$segment isVia]} continue
                dict set used [[$segment getTechLayer] getName] 1
            }
        }
    }
    foreach port [$block getBTerms] {
        foreach port_pin [$port getBPins] {
            foreach box [$port_pin getBoxes] { dict set used [[$box getTechLayer] getName] 1 }
        }
    }

    set tech [[ord::get_db] getTech]
    set in_range 0
    set ordered {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set name [$layer getName]
        if {$name eq $::env(MIN_ROUTING_LAYER)} { set in_range 1 }
        if {$in_range || [dict exists $used $name]} { lappend ordered $name }
        if {$name eq $::env(MAX_ROUTING_LAYER)} { set in_range 0 }
    }
    return $ordered
}

proc handoff_number {value} {
    set text [format %.5f $value]
    regsub {0+$} $text {} text
    regsub {\.$} $text {} text
    return $text
}

proc handoff_rectangle {dbu box} {
    format "RECT  %s %s %s %s ;" [handoff_number [expr {double([$box xMin]) / $dbu}]] \
        [handoff_number [expr {double([$box yMin]) / $dbu}]] [handoff_number [expr {double([$box xMax]) / $dbu}]] \
        [handoff_number [expr {double([$box yMax]) / $dbu}]]
}

# LEF pin of a port, from its shapes in the database
proc handoff_pin_text {port dbu} {
    set shapes {}
    foreach port_pin [$port getBPins] {
        foreach box [$port_pin getBoxes] {
            dict lappend shapes [[$box getTechLayer] getName] [handoff_rectangle $dbu $box]
        }
    }
    set use [string map {RESET SIGNAL SCAN SIGNAL TIEOFF SIGNAL} [$port getSigType]]

    # A supply port without pin shapes gets its stripes on the net's highest layer, where the chip's grid lands
    if {![dict size $shapes] && $use in {POWER GROUND}} {
        set top ""
        set level -1
        foreach special_wire [[$port getNet] getSWires] {
            foreach segment [$special_wire getWires] {
                if {[$segment isVia]} continue
                set layer [$segment getTechLayer]
                if {[$layer getRoutingLevel] > $level} {
                    set level [$layer getRoutingLevel]
                    set top [$layer getName]
                }
            }
        }
        foreach special_wire [[$port getNet] getSWires] {
            foreach segment [$special_wire getWires] {
                if {![$segment isVia] && [[$segment getTechLayer] getName] eq $top} {
                    dict lappend shapes $top [handoff_rectangle $dbu $segment]
                }
            }
        }
    }
    if {![dict size $shapes]} {
        error "handoff lef: port [$port getName] has no shapes in the database to make a pin of"
    }

    set name [$port getName]
    set text "  PIN $name\n    DIRECTION [$port getIoType] ;\n    USE $use ;\n    PORT\n"
    dict for {layer rectangles} $shapes {
        append text "      LAYER $layer ;\n"
        foreach rectangle $rectangles { append text "        $rectangle\n" }
    }
    append text "    END\n  END $name\n"
    return $text
}

# write_abstract_lef leaves two faults that the chip's router trips on. On the lane, its obstructions reach 23 nm
# past the south and north edges, over the pins there, and the router finds no access to them (DRT-0073). A layer
# used only inside a hardened block below gets no obstruction at all. We therefore hold every obstruction to the
# outline, cover each used layer that lacks one over the whole outline, and add a pin for any port left out.
proc handoff_fix_lef {raw out} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set design [$block getName]
    set die [$block getDieArea]
    if {[$die xMin] != 0 || [$die yMin] != 0} {
        error "handoff lef: the die of $design does not start at the origin"
    }
    set width [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]

    set lines [split [handoff_read_text $raw] "\n"]
    set size ""
    foreach line $lines {
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> size_x size_y]} { set size [list $size_x $size_y] }
    }
    if {$size eq "" || abs([lindex $size 0] - $width) > 0.0005 || abs([lindex $size 1] - $height) > 0.0005} {
        error "handoff lef: SIZE '$size' of the abstract is not the die, $width x $height um"
    }

    # Obstructions held to the outline
    set output {}
    set pins {}
    set covered {}
    set clamped 0
    set in_obstruction 0
    set layer ""
    set obstruction_at -1
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} { dict set pins $pin 1 }
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
            set obstruction_at [llength $output]
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set obstruction_end [llength $output]
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            set box [list [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
            if {$box ne [list $x0 $y0 $x1 $y1]} {
                set line "${indent}RECT  [join [lmap value $box { handoff_number $value }]] ;"
                incr clamped
            }
            if {[lindex $box 0] <= 0 && [lindex $box 1] <= 0 && [lindex $box 2] >= $width && [lindex $box 3] >= $height} {
                dict set covered $layer 1
            } else {
                dict set covered $layer [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0}]
            }
        }
        lappend output $line
    }
    if {$obstruction_at < 0} {
        error "handoff lef: the abstract of $design has no OBS section"
    }

    # Used layers covered
    set used [handoff_used_layers $block]
    set added {}
    set added_layers {}
    set whole "RECT  0 0 [handoff_number $width] [handoff_number $height] ;"
    foreach name $used {
        if {[dict exists $covered $name] && [dict get $covered $name]} continue
        lappend added "    LAYER $name ;" "     $whole"
        lappend added_layers $name
    }
    if {[llength $added]} {
        set output [linsert $output $obstruction_end {*}$added]
    }

    # Missing pins
    set new_pins {}
    set added_pins {}
    foreach port [$block getBTerms] {
        if {[dict exists $pins [$port getName]]} continue
        append new_pins [handoff_pin_text $port $dbu]
        lappend added_pins [$port getName]
    }
    if {$new_pins ne ""} {
        set output [linsert $output $obstruction_at {*}[split [string trimright $new_pins "\n"] "\n"]]
    }

    set text [join $output "\n"]
    handoff_write_text $out $text
    puts "handoff lef: $design, outline $width x $height um, routing layers used: $used"
    puts "handoff lef: $clamped obstructions held to the outline"
    puts "handoff lef: obstructions added on [expr {[llength $added_layers] ? $added_layers : "no layer"}]"
    puts "handoff lef: pins added: [expr {[llength $added_pins] ? $added_pins : "none"}]"

    # Result checked again
    set whole_layers {}
    set layer ""
    foreach line [split [string range $text [string first "\n  OBS" $text] end] "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
        if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1] && $x0 == 0 && $y0 == 0
            && abs($x1 - $width) < 0.0005 && abs($y1 - $height) < 0.0005} {
            dict set whole_layers $layer 1
        }
    }
    set missing [lmap name $used { expr {[dict exists $whole_layers $name] ? [continue] : $name} }]
    if {[llength $missing]} {
        error "handoff lef: no obstruction over the outline on $missing"
    }
    foreach supply {POWER GROUND} {
        if {![regexp "USE $supply ;" $text]} {
            error "handoff lef: no $supply pin in the abstract of $design"
        }
    }
}
