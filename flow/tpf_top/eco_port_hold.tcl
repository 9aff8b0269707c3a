# ECO on the top: held buffers on the input port paths that miss hold at FF
#
# repair_timing leaves hold misses from input ports alone, and its setup repair speeds up the shared input
# buffers afterwards, so this runs after it. On such a path the min and the max arc often share a gate: res_ready
# reaches each result register's mux on two of its pins, and a buffer on one pin only moves the min path to the
# other. So each round adds one buffer on the input pin nearest the register whose own setup slack still pays for
# it, times again, and goes on until no port path is under the margin or no pin of the path has the setup slack
# left. The buffer is an LVT BUFx2 (about 9.5 ps at FF for 22 ps at SS) where the setup slack allows, else an
# SLVT one, which adds less on both.
set port_margin $::env(ECO_PORT_HOLD_MARGIN)
set setup_floor $::env(ECO_PORT_SETUP_FLOOR)
set held_cells {BUFx2_ASAP7_75t_L 24.0 BUFx2_ASAP7_75t_SL 16.0}
set dbu [$block getDbUnitsPerMicron]
set port_delays {}
for {set round 0} {$round < 12} {incr round} {
    set paths [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -slack_max $port_margin \
                   -group_path_count 200 -endpoint_path_count 1]
    set added 0
    set stuck 0
    foreach path $paths {
        set chosen ""
        foreach point [lreverse [get_property $path points]] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "input" || [string first / [get_full_name $pin]] < 0} continue
            set room [expr {[get_property $pin slack_max] - $setup_floor}]
            foreach {cell cost} $held_cells {
                if {$room >= $cost} {
                    set chosen [list $pin $cell]
                    break
                }
            }
            if {$chosen ne ""} break
        }
        if {$chosen eq ""} {
            incr stuck
            continue
        }
        lassign $chosen pin cell
        set location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] {
            expr {$value / double($dbu)}
        }]
        lappend port_delays [insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
            -buffer_name port_delay -net_name port_delay]
        incr added
    }
    puts "port hold round $round: [llength $paths] port paths under $port_margin ps, $added held buffers,\
        $stuck without setup slack"
    if {!$added} break
}
foreach path [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -slack_max $port_margin \
                  -group_path_count 50 -endpoint_path_count 1] {
    puts "port hold: [get_full_name [get_property $path endpoint]] stays at [format %.1f [get_property $path slack]] ps"
}
if {[llength $port_delays]} {
    set_dont_touch $port_delays
}
