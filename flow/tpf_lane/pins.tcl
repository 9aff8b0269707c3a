# Lane pins by interface and edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set pitch 0.48

# North and south pins run on M5 and must stay clear of the M5 strap pairs of the power grid.
proc clear_of_straps {x} {
    set strap_pitch $::env(LANE_M5_STRAP_PITCH)
    set phase [expr {fmod($x - $::env(LANE_M5_STRAP_START), $strap_pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $strap_pitch}] }
    return [expr {$phase > $::env(LANE_M5_STRAP_SPAN) + 0.15 && $phase < $strap_pitch - 0.15}]
}

proc on_track {value} {
    expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}
}

# Positions from x0 in steps of pitch, in the given direction, skipping the straps
proc edge_positions {count x0 step} {
    set found {}
    set x [on_track $x0]
    while {[llength $found] < $count} {
        if {[clear_of_straps $x]} { lappend found $x }
        set x [expr {$x + $step}]
    }
    return $found
}

proc place_row {names xs y layer} {
    foreach name $names x $xs {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.024 0.24} -force_to_die_boundary
    }
}

proc place_column {names x ys layer} {
    foreach name $names y $ys {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.24 0.024} -force_to_die_boundary
    }
}

proc bus {name high low} {
    set bits {}
    for {set i $high} {$i >= $low} {incr i -1} { lappend bits "$name\[$i\]" }
    return $bits
}

# Link on the north edge, centered, rx_clk in the middle
set middle [expr {$width / 2}]
set clock_x [lindex [edge_positions 1 $middle $pitch] 0]
place_row rx_clk [list $clock_x] $height M5
set west [concat rx_rst_n rx_valid [bus rx_data 11 6]]
place_row [lreverse $west] [edge_positions [llength $west] [expr {$clock_x - $pitch}] -$pitch] $height M5
set east [bus rx_data 5 0]
place_row $east [edge_positions [llength $east] [expr {$clock_x + $pitch}] $pitch] $height M5

# Results, band control, scan and lane number on the south edge, core_clk in the middle
place_row core_clk [list $clock_x] 0 M5
set west [concat core_rst_n pix_valid pix_ready [bus pix_data 46 0]]
place_row $west [edge_positions [llength $west] [expr {$clock_x - $pitch}] -$pitch] 0 M5
set east [concat band_start band_done [bus lane_id 2 0] scan_clk scan_mode scan_en \
              [bus scan_in 3 0] [bus scan_out 3 0]]
place_row $east [edge_positions [llength $east] [expr {$clock_x + $pitch}] $pitch] 0 M5

# Ring in on the west edge and out on the east edge at the same heights, above the west SRAM stack, so that
# neighbouring lanes join pin to pin across the channel.
set ring_top [expr {$height - 4.0}]
set ring_in [concat ring_clk ring_rst_n ring_in_frame [bus ring_in_data 7 0]]
set ring_out [concat ring_out_frame [bus ring_out_data 7 0]]
set ys {}
for {set i 0} {$i < [llength $ring_in]} {incr i} { lappend ys [on_track [expr {$ring_top - $i * $pitch}]] }
place_column $ring_in 0 $ys M4
place_column $ring_out $width [lrange $ys 2 end] M4
