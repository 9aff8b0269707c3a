# ECO on the top: hold buffers that an input port path no longer needs, taken out where its setup is short
#
# The hold repair at the tree and at global route pads each result register's branch of res_ready on estimated
# wires with a 15 ps margin. On the routed top some branches keep more than they need: res_data[0] read -0.9 ps of
# setup at SS with 22.5 ps of hold at FF, behind two hold buffers of its own (top-r48), and no buffer was left for
# eco_port_setup.tcl to swap. Each round takes out, on every input port path under the setup floor, one buffer of
# the path's own branch, that is behind its last net with more than one load: the one nearest the register whose
# hold slack at FF stays at the port hold margin or more once its own delay at FF and the room below are taken
# off. Then it times again.
set port_margin $::env(ECO_PORT_HOLD_MARGIN)
set setup_floor $::env(ECO_PORT_SETUP_FLOOR)
# What the wires laid again may take from the hold slack, in ps
set removal_room 3.0

# Delay of a buffer on the earliest path through it at the fast corner, in ps; -1 where it can't be read
proc fast_buffer_delay {input output} {
    set paths [find_timing_paths -path_delay min -through $output -corner fast]
    if {![llength $paths]} { return -1 }
    set arrivals [dict create]
    foreach point [get_property [lindex $paths 0] points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set in [get_full_name $input]
    set out [get_full_name $output]
    if {![dict exists $arrivals $in] || ![dict exists $arrivals $out]} { return -1 }
    return [expr {[dict get $arrivals $out] - [dict get $arrivals $in]}]
}

set removed_cells {}
for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -slack_max $setup_floor \
                   -group_path_count 200 -endpoint_path_count 1]
    set chosen {}
    set stuck 0
    foreach path $paths {
        set found ""
        foreach point [lreverse [get_property $path points]] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set net [get_nets -of_objects $pin]
            if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} break
            set cell [get_cells -of_objects $pin]
            if {![regexp {^BUFx[0-9a-z]+_ASAP7_75t_(L|SL|R)$} [get_property $cell ref_name]]
                || [[sta::sta_to_db_inst $cell] isDoNotTouch] || [get_full_name $cell] in $chosen} continue
            set hold [get_property $pin slack_min]
            if {![string is double -strict $hold]} continue
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set delay [fast_buffer_delay $input $pin]
            if {$delay < 0 || $hold - $delay - $removal_room < $port_margin} continue
            set found [get_full_name $cell]
            break
        }
        if {$found eq ""} {
            incr stuck
        } else {
            lappend chosen $found
        }
    }
    foreach name $chosen {
        # The net that the buffer drove joins its input net: both lose their wires
        set cell [get_cells $name]
        set load_net [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
        set loads {}
        foreach iterm [$load_net getITerms] {
            if {[[$iterm getInst] getName] ne $name} {
                lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
        }
        if {[llength $cell] != 1} { error "hold surplus: $name is not one cell" }
        remove_buffers $cell
        foreach load $loads {
            lassign $load inst_name mterm
            set net [[[$block findInst $inst_name] findITerm $mterm] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        lappend removed_cells $name
    }
    puts "hold surplus round $round: [llength $paths] port paths under $setup_floor ps, [llength $chosen] hold\
        buffers taken out, $stuck without one to spare"
    if {![llength $chosen]} break
}
puts "hold surplus: [llength $removed_cells] buffers taken out: [join $removed_cells { }]"
