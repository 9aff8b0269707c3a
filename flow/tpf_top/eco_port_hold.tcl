# ECO on the top: held buffers on the short arcs of input ports that miss hold

# res_ready reaches res_last through two arcs into one AO33, a short one that sets hold at FF and a long one
# that sets setup at SS. The repair buffers the D pin, where setup has no room, and left -12.6 ps at FF. The
# buffers go instead on the input pin nearest the register whose setup slack pays for them at SS, at about
# 2.5 times their delay at FF. A BUFx2 adds about 9.5 ps at FF.
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set port_delays {}
foreach path [find_timing_paths -path_delay min -from [all_inputs] -slack_max $hold_margin -group_path_count 50 \
                  -endpoint_path_count 1] {
    set needed [expr {$hold_margin - [get_property $path slack]}]
    set chosen ""
    foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin slack_max] > 2.5 * $needed + $setup_margin} {
            set chosen $pin
            break
        }
    }
    if {$chosen eq ""} {
        puts "port hold: no arc of [get_full_name [get_property $path endpoint]] has the setup slack"
        continue
    }
    set count [expr {int(ceil($needed / 9.5))}]
    set dbu [$block getDbUnitsPerMicron]
    set location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $chosen]] getLocation] {
        expr {$value / double($dbu)}
    }]
    for {set stage 0} {$stage < $count} {incr stage} {
        lappend port_delays [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $chosen -location $location \
            -buffer_name port_delay -net_name port_delay]
    }
    puts "port hold: $count held buffers ahead of [get_full_name $chosen] for\
        [get_full_name [get_property $path endpoint]] ([format %.1f [get_property $path slack]] ps)"
}
if {[llength $port_delays]} {
    set_dont_touch $port_delays
}
