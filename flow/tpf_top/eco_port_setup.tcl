# ECO on the top: setup on input port paths that the hold repair left short
#
# The hold repair at the tree and at global route works on estimated wires with a 15 ps margin, and on an input
# port path it strings LVT buffers that the routed top does not need in full: on band_index[3] sign-off read
# 4.7 ps of setup at SS and 24.2 ps of hold at FF (top-r39). repair_timing does not take such buffers out again.
# Each round here swaps one LVT buffer of the path's hold chain for its SLVT twin, on the same footprint, on
# every input port path under the setup floor, where the hold slack through that buffer stays above the port
# hold margin with room for what the swap takes at FF; then it times again.
set port_margin $::env(ECO_PORT_HOLD_MARGIN)
set setup_floor $::env(ECO_PORT_SETUP_FLOOR)
# What an SLVT twin takes off a hold buffer's delay at FF, at most, in ps
set swap_cost 6.0
set swapped_cells {}
for {set round 0} {$round < 12} {incr round} {
    set paths [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -slack_max $setup_floor \
                   -group_path_count 200 -endpoint_path_count 1]
    set swapped 0
    set stuck 0
    foreach path $paths {
        set chosen ""
        foreach point [lreverse [get_property $path points]] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {![regexp {^BUFx[0-9a-z]+_ASAP7_75t_L$} $master] || [[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
            set hold [get_property $pin slack_min]
            if {![string is double -strict $hold] || $hold < $port_margin + $swap_cost} continue
            set twin [regsub {_L$} $master _SL]
            if {![llength [get_lib_cells -quiet */$twin]]} continue
            set chosen [list $cell $twin]
            break
        }
        if {$chosen eq ""} {
            incr stuck
            continue
        }
        lassign $chosen cell twin
        replace_cell $cell [lindex [get_lib_cells */$twin] 0]
        lappend swapped_cells [get_full_name $cell]
        incr swapped
    }
    puts "port setup round $round: [llength $paths] port paths under $setup_floor ps, $swapped buffers swapped to\
        SLVT, $stuck without a buffer to swap"
    if {!$swapped} break
}
foreach path [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -slack_max $setup_floor \
                  -group_path_count 50 -endpoint_path_count 1] {
    puts "port setup: [get_full_name [get_property $path endpoint]] stays at [format %.1f [get_property $path slack]] ps"
}
puts "port setup: [llength $swapped_cells] buffers swapped to SLVT: [join $swapped_cells { }]"
