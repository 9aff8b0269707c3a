# tpf_top floorplan: lanes, SRAMs and pins, all found by query

# The flow sources this inside a procedure, and the procedures below share these.
global block dbu alley sram_y pair_gap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} { return [expr {round($value * $::dbu)}] }
proc snap {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
}

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Lane row along the north edge, lane 0 at the west. Origins sit on a 0.432 um grid so that the lanes'
# M5 pin tracks and placement sites line up with the top's.
set lanes [instances_of tpf_lane]
if {[llength $lanes] != 8} {
    error "expected 8 lanes of tpf_lane, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_pitch [expr {floor(($lane_width + $::env(TPF_CHANNEL)) / 0.432 + 1e-9) * 0.432}]
set lane_y [expr {$core_y0 + $::env(TPF_STRIP)}]
set index 0
foreach lane $lanes {
    place_fixed $lane [expr {$core_x0 + $::env(TPF_END_ROOM) + $index * $lane_pitch}] $lane_y R0
    incr index
}

# SRAMs in back-to-back pairs, R0 (pins west) beside MY (pins east), flush with the south edge of the core.
# The central alley holds the output formatter in front of the res_ and band_ pins.
set calibration [instances_of fakeram7_256x256]
set band_buffer [instances_of fakeram_256x128]
if {[llength $calibration] != 5 || [llength $band_buffer] != 4} {
    error "expected 5 calibration and 4 band buffer SRAMs, found [llength $calibration] and [llength $band_buffer]"
}
set alley 20.0
set centre_alley 48.0

# The two SRAMs of a pair stand 1.08 um apart. The widths snapped to the site left 14 to 20 nm between their
# obstructions on M1 to M4, under the layers' spacing.
set pair_gap 1.08
set west_row [list [lindex $calibration 0] [lindex $calibration 1] alley \
                   [lindex $calibration 2] [lindex $calibration 3]]
set east_row [list [lindex $calibration 4] [lindex $band_buffer 0] alley \
                   [lindex $band_buffer 1] [lindex $band_buffer 2] alley [lindex $band_buffer 3]]
proc row_width {row} {
    set width 0.0
    set first 1
    foreach item $row {
        if {$item eq "alley"} {
            set width [expr {$width + $::alley}]
            set first 1
        } else {
            set width [expr {$width + [[$item getMaster] getWidth] / double($::dbu) + ($first ? $::pair_gap : 0.0)}]
            set first [expr {!$first}]
        }
    }
    return $width
}
set centre [expr {$die_x1 / 2.0}]
set x [snap [expr {$centre - $centre_alley / 2.0 - [row_width $west_row]}] 0.054]
set sram_y $core_y0
proc place_row {row x} {
    set orient R0
    foreach item $row {
        if {$item eq "alley"} {
            set x [snap [expr {$x + $::alley}] 0.054]
            set orient R0
            continue
        }
        place_fixed $item $x $::sram_y $orient
        set x [snap [expr {$x + [[$item getMaster] getWidth] / double($::dbu)}] 0.054]
        if {$orient eq "R0"} {
            set x [snap [expr {$x + $::pair_gap}] 0.054]
        }
        set orient [expr {$orient eq "R0" ? "MY" : "R0"}]
    }
    return $x
}
set x [place_row $west_row $x]
place_row $east_row [snap [expr {$x + $centre_alley}] 0.054]

# Pins
proc place_port {name layer x y} {
    if {$layer eq "M5"} {
        set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
        set size {0.024 0.3}
    } else {
        set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
        set size {0.3 0.024}
    }
    if {[$::block findBTerm $name] eq "NULL"} {
        error "no port $name"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary -placed_status
}

# Links on the north edge, each straight above its lane pin
set index 0
foreach lane $lanes {
    set origin [$lane getLocation]
    foreach mterm [$lane_master getMTerms] {
        set pin [$mterm getName]
        if {![string match rx_* $pin]} continue
        set box [$mterm getBBox]
        set x [expr {([lindex $origin 0] + ([$box xMin] + [$box xMax]) / 2.0) / $dbu}]
        place_port lane${index}_$pin M5 $x $die_y1
    }
    incr index
}

# Clock and reset of the core at the southwest corner
place_port core_clk M5 [expr {$core_x0 + 2.0}] 0
place_port core_rst_n M5 [expr {$core_x0 + 3.0}] 0

# Result stream in the centre of the south edge, band control beside it to the west
set south {}
foreach name {band_start band_index band_ready res_ready res_valid res_data} {
    foreach term [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
        if {$term eq $name || [string match "${name}\\\[*" $term]} {
            lappend south $term
        }
    }
}
set pitch 0.576
set x [expr {$centre - [llength $south] * $pitch / 2.0}]
foreach name $south {
    place_port $name M5 $x 0
    set x [expr {$x + $pitch}]
}

# Scan and ring on the west edge, scan_clk lowest, next to the root clock mux
set west {scan_clk scan_mode scan_en}
foreach name {scan_in scan_out} {
    for {set bit 0} {$bit < 36} {incr bit} {
        lappend west "$name\[$bit\]"
    }
}
lappend west ring_clk ring_rst_n ring_in_frame ring_out_frame
for {set bit 0} {$bit < 8} {incr bit} {
    lappend west "ring_in_data\[$bit\]" "ring_out_data\[$bit\]"
}
set pitch 1.008
set y [expr {$core_y0 + 2.0}]
foreach name $west {
    place_port $name M4 0 $y
    set y [expr {$y + $pitch}]
}

# Every port must have been placed above. Fixed pins stay where they are when the flow's pin placer runs.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
