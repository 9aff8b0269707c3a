# ECO on the top: SLVT capture registers at the ends that stay under the setup floor
#
# The registers take the flow's first flavour, LVT, and the repair swaps no register's flavour. An SLVT scan
# register needs less setup time at SS: on u_arbiter.out_data[36], where top-r48 read -0.8 ps on a path of 618 ps
# whose cells were all SLVT already, the twin took 4.1 ps off, and its hold at FF rose by 1.4 ps. Each register
# that ends a path under the setup floor takes its SLVT twin, on the same footprint, where hold at FF at its data
# pins and through its outputs keeps the hold margin with room for what the faster register takes from the paths
# that it starts. Then it times again.
set setup_floor $::env(ECO_PORT_SETUP_FLOOR)
set hold_margin $::env(ECO_PORT_HOLD_MARGIN)
# What an SLVT register takes off its clock-to-output at FF, at most, and what the new wires may take, in ps
set swap_cost 6.0

set swapped_cells {}
for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $setup_floor -group_path_count 200 \
                   -endpoint_path_count 1]
    set swapped 0
    set stuck 0
    foreach path $paths {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set lib_cell [get_lib_cells */$master]
        if {![regexp {^SDFH[0-9a-z]+_ASAP7_75t_(L|R)$} $master] || [[sta::sta_to_db_inst $cell] isDoNotTouch]} {
            incr stuck
            continue
        }
        set twin [regsub {_(L|R)$} $master _SL]
        if {![llength [get_lib_cells -quiet */$twin]]} {
            incr stuck
            continue
        }
        set room 1
        foreach other [get_pins -of_objects $cell] {
            set slack [get_property $other slack_min]
            if {![string is double -strict $slack]} continue
            set need [expr {[get_property $other direction] eq "output" ? $hold_margin + $swap_cost : $hold_margin}]
            if {$slack < $need} { set room 0 }
        }
        if {!$room} {
            incr stuck
            continue
        }
        replace_cell $cell [lindex [get_lib_cells */$twin] 0]
        lappend swapped_cells [get_full_name $cell]
        incr swapped
    }
    puts "capture flavour round $round: [llength $paths] ends under $setup_floor ps, $swapped registers swapped to\
        SLVT, $stuck left as they are"
    if {!$swapped} break
}
foreach path [find_timing_paths -path_delay max -slack_max $setup_floor -group_path_count 50 -endpoint_path_count 1] {
    puts "capture flavour: [get_full_name [get_property $path endpoint]] stays at\
        [format %.1f [get_property $path slack]] ps"
}
puts "capture flavour: [llength $swapped_cells] registers swapped to SLVT: [join $swapped_cells { }]"
