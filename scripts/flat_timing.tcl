# Flat timing of tpf_top with its eight lanes, one corner and one mode a session (times in ps)
source [file join [file dirname [info script]] floorplan_targets.tcl]

set session [join [lmap name {FLAT_CORNER FLAT_MODE} { expr {[info exists ::env($name)] ? $::env($name) : "?"} }]]
set failures {}
set results {}

proc stop {reason} {
    puts "FLAT $::session FAIL: $reason"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { stop "$name is not set" }
    return [string trim $::env($name)]
}

proc input_file {path} {
    if {![file isfile $path] || ![file readable $path]} { stop "no file $path" }
    return $path
}

# One row of the results; sense is max for an upper limit, min for a lower one and exact for a count
proc judge {figure value limit sense {note ""}} {
    switch -- $sense {
        max { set ok [expr {$value <= $limit}]; set bound "<= $limit" }
        min { set ok [expr {$value >= $limit}]; set bound ">= $limit" }
        exact { set ok [expr {$value == $limit}]; set bound "= $limit" }
    }
    set shown [expr {[string is integer -strict $value] ? $value : [format %.1f $value]}]
    set verdict [expr {$ok ? "PASS" : "FAIL"}]
    lappend ::results [string trimright [format "%-46s %10s %10s  %-4s  %s" $figure $shown $bound $verdict $note]]
    if {!$ok} { lappend ::failures "$figure $shown, limit $bound" }
}

proc partition {name} {
    if {[regexp {^(u_lane[0-9]+)/} $name -> lane]} { return $lane }
    return top
}

proc is_sram {name} { info exists ::sram_names($name) }

proc instance_of {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} { return $name }
    return [get_full_name [get_property $pin instance]]
}

# Partitions that a path passes, in order
proc path_partitions {end} {
    set passed {}
    foreach point [get_property $end points] {
        if {[catch {get_full_name [get_property $point pin]} name]} continue
        set here [partition $name]
        if {[lindex $passed end] ne $here} { lappend passed $here }
    }
    return $passed
}

proc path_note {end} {
    set notes {}
    set passed [path_partitions $end]
    if {[llength [lsort -unique $passed]] > 1} { lappend notes "crosses [join $passed { > }]" }
    set start [instance_of [get_property $end startpoint]]
    set finish [instance_of [get_property $end endpoint]]
    if {[is_sram $start] || [is_sram $finish]} {
        lappend notes "SRAM, estimate"
    }
    join $notes ", "
}

# Latency of a register clock pin from the clock's source edge. Both edges are read, and a pin whose two
# latencies differ by a quarter period is refused, because its tree inverts the clock or loses one edge.
proc pin_latency {pin transition clock} {
    lassign [lmap edge [$clock waveform] { sta::time_sta_ui $edge }] rise fall
    set period [get_property $clock period]
    set rise_arrival [get_property $pin arrival_max_rise]
    set fall_arrival [get_property $pin arrival_max_fall]
    foreach arrival [list $rise_arrival $fall_arrival] {
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} { return "" }
    }
    set rise_latency [expr {$rise_arrival - $rise}]
    set fall_latency [expr {$fall_arrival - $fall}]
    if {abs($rise_latency - $fall_latency) > $period / 4 || min($rise_latency, $fall_latency) < 0} { return "" }
    return [set ${transition}_latency]
}

# Exceptions inside a lane, read from the lane's own constraints by a child interpreter that only records them.
# The lane's clocks, port budgets and derates belong to the top's constraints in flat timing and are dropped.
# Only files ending in .sdc are followed, so the sign-off helper that the lane's files source is skipped.
proc lane_exceptions {sdc} {
    set reader [interp create]
    $reader eval {
        proc unknown args {}
        foreach query {get_pins get_cells get_nets get_clocks get_ports get_lib_cells all_inputs all_outputs all_clocks
            all_registers} {
            proc $query args [format {list @ %s {*}$args} $query]
        }
        proc at_mean_arrival {clock} { list -clock $clock }
        set exceptions {}
        foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing} {
            proc $command args [format {lappend ::exceptions [list %s {*}$args]} $command]
        }
        rename source tcl_source
        proc source {file} { if {[file extension $file] eq ".sdc"} { uplevel #0 [list tcl_source $file] } }
    }
    $reader eval [list source $sdc]
    set found [$reader eval {set exceptions}]
    interp delete $reader
    return $found
}

# A recorded query placed under one lane: pin, cell and net patterns take the lane's path, and the lane's
# rx_clk is the top's lane<N>_rx_clk
proc lane_objects {query lane number} {
    set options {}
    set patterns {}
    foreach word [lrange $query 2 end] {
        if {$word in {-quiet -hierarchical -regexp -nocase}} {
            lappend options $word
        } elseif {[string index $word 0] eq "-"} {
            stop "lane constraint query '[lrange $query 1 end]' has an option that cannot be placed under $lane"
        } else {
            lappend patterns {*}$word
        }
    }
    switch -- [lindex $query 1] {
        get_pins - get_cells - get_nets {
            return [[lindex $query 1] {*}$options [lmap pattern $patterns { string cat $lane / $pattern }]]
        }
        get_clocks {
            set names [lmap name $patterns { expr {$name eq "rx_clk" ? "lane${number}_rx_clk" : $name} }]
            return [get_clocks {*}$options $names]
        }
    }
    return -code error "no [lindex $query 1] inside a lane"
}

proc run_session {} {
    global session
    set corner [setting FLAT_CORNER]
    set mode [setting FLAT_MODE]
    if {$corner ni {SS FF}} { stop "FLAT_CORNER must be SS or FF" }
    if {$mode ni {func shift}} { stop "FLAT_MODE must be func or shift" }
    set shown_paths [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 5}]

    # Inputs
    set top_netlist [input_file [setting FLAT_TOP_NETLIST]]
    set lane_netlist [input_file [setting FLAT_LANE_NETLIST]]
    set top_spef [input_file [setting FLAT_TOP_SPEF]]
    set lane_spef [input_file [setting FLAT_LANE_SPEF]]
    set top_sdc [input_file [setting FLAT_TOP_SDC]]
    set lane_sdc [input_file [setting FLAT_LANE_SDC]]
    set libraries [setting FLAT_LIBERTY]
    foreach library $libraries { input_file $library }

    puts "== inputs"
    puts "corner $corner, mode $mode"
    foreach {label path} [list "top netlist" $top_netlist "lane netlist" $lane_netlist "top parasitics" $top_spef \
                              "lane parasitics" $lane_spef "top constraints" $top_sdc "lane exceptions" $lane_sdc] {
        puts [format "%-16s %s" $label $path]
    }
    puts "libraries [join [lmap library $libraries { file tail $library }] { }]"

    # Design
    foreach library $libraries { read_liberty $library }
    read_verilog $lane_netlist
    read_verilog $top_netlist
    if {[catch {link_design tpf_top} message]} { stop "cannot link tpf_top: $message" }
    if {[llength [get_lib_cells -quiet */$targets::lane_master]]} {
        stop "a timing view of $targets::lane_master is among the libraries, so the lanes would not be timed flat"
    }
    set lanes {}
    foreach cell [get_cells u_lane*] {
        if {[regexp {^u_lane[0-9]+$} [get_full_name $cell]] && [get_property $cell ref_name] eq $targets::lane_master
            && [llength [get_cells -quiet [get_full_name $cell]/*]]} {
            lappend lanes [get_full_name $cell]
        }
    }
    set lanes [lsort -dictionary $lanes]
    if {[llength $lanes] != $targets::lane_count} {
        stop "[llength $lanes] linked $targets::lane_master instances in tpf_top"
    }
    set ::sram_cells {}
    foreach sram [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"] {
        set ::sram_names([get_full_name $sram]) 1
        lappend ::sram_cells $sram
    }
    puts "instances [llength [get_cells -hierarchical *]], lanes [join $lanes { }], SRAMs [array size ::sram_names]"

    # Parasitics
    read_spef $top_spef
    foreach lane $lanes { read_spef -path $lane $lane_spef }
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated [dict create]
    foreach line [split $annotation \n] {
        if {[regexp {^\s+\S+/(\S+)$} $line -> pin]} { dict incr unannotated $pin }
    }
    puts "drivers without parasitics, by pin: [expr {[dict size $unannotated] ? $unannotated : {none}}]"

    # Constraints
    # The top's port budgets count from the mean clock arrival of the top's own registers, as in its sign-off,
    # where the lanes are macros. Here the lanes' flops would outnumber them, so the constraints take their
    # reference from the top's registers alone, at the one corner that this session loads.
    proc ::port_reference {clock corner} {
        set times {}
        if {[info commands ::clock_arrival::sinks] ne ""} {
            dict for {loaded pins} [::clock_arrival::sinks $clock] {
                dict for {pin time} $pins {
                    if {![string match u_lane* [get_full_name $pin]]} { lappend times [list [get_full_name $pin] $pin $time] }
                }
            }
        } else {
            lassign [::clock_arrival::measure $clock] name pins means
            dict for {pin corners} $pins {
                if {[string match u_lane* [sta::get_full_name $pin]]} continue
                set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
                if {![dict exists $rising $name]} continue
                lappend times [list [sta::get_full_name $pin] $pin [lindex [dict get $rising $name] 1]]
            }
        }
        if {![llength $times]} { stop "no register of the top's own sees $clock" }
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $times { lindex $entry 2 }]] / [llength $times]}]
        set ranked [lmap entry $times { list [expr {abs([lindex $entry 2] - $mean)}] {*}[lrange $entry 0 1] }]
        return [list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
    }
    set ::clock_tree_built 1
    if {[catch {uplevel #0 [list read_sdc $top_sdc]} message]} { stop "cannot read $top_sdc: $message" }
    set applied 0
    set skipped 0
    set exceptions [lane_exceptions $lane_sdc]
    foreach lane $lanes {
        set number [string range $lane 6 end]
        foreach command $exceptions {
            set words {}
            foreach word $command {
                if {[llength $word] > 1 && [lindex $word 0] eq "@"} {
                    # Exceptions on the lane's ports stand in the top's constraints.
                    if {[lindex $word 1] ni {get_pins get_cells get_nets get_clocks}} { set words {}; break }
                    set objects [lane_objects $word $lane $number]
                    if {![llength $objects]} { set words {}; break }
                    lappend words $objects
                } else {
                    lappend words $word
                }
            }
            if {![llength $words]} { incr skipped; continue }
            if {[catch {{*}$words} message]} {
                stop "cannot place '[lindex $command 0]' of $lane_sdc under $lane: $message"
            }
            incr applied
        }
    }
    set_propagated_clock [all_clocks]
    puts "lane exceptions: [llength $exceptions] in $lane_sdc, $applied placed under the lanes,\
        $skipped on lane ports or on cells that the lane lacks"

    # Unsampled D pins in shift
    # A scan flop whose SE the timer holds at 1 from the mode's case analysis takes SI, so its D is never
    # sampled, but the kit's scan flop checks hold on D with no condition on SE. Flat timing drops that check
    # only where the constant reaches SE, and keeps every D whose SE is free or at 0.
    if {$mode eq "shift"} {
        set unsampled {}
        set sampled 0
        foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
            if {![regexp $targets::scan_flop_masters [get_property $cell ref_name]]} continue
            set pins [dict create]
            foreach pin [get_pins -of_objects $cell] { dict set pins [get_property $pin lib_pin_name] $pin }
            if {![dict exists $pins SE] || ![dict exists $pins D]} {
                stop "scan flop [get_full_name $cell] has no SE or D pin"
            }
            if {[sta::pin_sim_logic_value [dict get $pins SE]] eq "1"} {
                lappend unsampled [dict get $pins D]
            } else {
                incr sampled
            }
        }
        if {![llength $unsampled]} { stop "no scan flop has SE held at 1 in shift" }

        # The top's hold exceptions in shift end on pins of scan_clk's own registers, so each must be a pin that
        # its cell ignores while SE is held at 1: a scan flop's D, or a clock gate's enable.
        set proven 0
        foreach command [lane_exceptions $top_sdc] {
            if {[lindex $command 0] ne "set_false_path" || [lsearch -exact $command -hold] < 0} continue
            set index [lsearch -exact $command -to]
            if {$index < 0} continue
            set query [lindex $command [expr {$index + 1}]]
            if {[lindex $query 1] eq "get_clocks"} continue
            if {[lindex $query 1] ne "get_pins"} { stop "shift hold exception to [lrange $query 1 end] is not on pins" }
            set pins [get_pins {*}[lrange $query 2 end]]
            if {![llength $pins]} { stop "shift hold exception to [lrange $query 2 end] matches no pin" }
            foreach pin $pins {
                set cell [get_property $pin instance]
                set master [get_property $cell ref_name]
                set name [get_property $pin lib_pin_name]
                set enable [lmap other [get_pins -of_objects $cell] {
                    expr {[get_property $other lib_pin_name] eq "SE" ? $other : [continue]}
                }]
                set ignored [expr {([regexp $targets::scan_flop_masters $master] && $name eq "D")
                                   || ([regexp $targets::clock_gate_masters $master] && $name eq "ENA")}]
                if {!$ignored || [llength $enable] != 1 || [sta::pin_sim_logic_value $enable] ne "1"} {
                    stop "shift hold exception ends on [get_full_name $pin] ($master), which is sampled in shift"
                }
                incr proven
            }
        }
        puts "shift: the top's hold exceptions end on $proven pins, each a D or enable pin with SE held at 1"
        set_false_path -hold -to $unsampled
        puts "shift: hold not checked on the D pins of [llength $unsampled] scan flops with SE held at 1,\
            checked on $sampled"
    }
    puts "clocks [join [lmap clock [all_clocks] { get_name $clock }] { }]"

    # Setup and hold
    foreach {kind check} {max setup min hold} {
        puts ""
        puts "== $check"
        set worst [find_timing_paths -path_delay $kind -group_path_count $shown_paths -endpoint_path_count 1 \
                       -sort_by_slack]
        if {![llength $worst]} { stop "no timed $check paths" }
        set ranked [lsort -real -index 0 [lmap end $worst { list [get_property $end slack] $end }]]
        set worst [lmap pair [lrange $ranked 0 [expr {$shown_paths - 1}]] { lindex $pair 1 }]
        set violators [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 1000000 \
                           -endpoint_path_count 1]
        set failing [dict create]
        set groups [dict create]
        set crossing 0
        set at_srams 0
        foreach end $violators {
            if {[get_property $end slack] >= 0} continue
            set endpoint [get_property $end endpoint]
            if {[dict exists $failing [get_full_name $endpoint]]} continue
            dict set failing [get_full_name $endpoint] 1
            set clock [get_property $end endpoint_clock]
            if {[get_property $endpoint is_port]} {
                set place "top ports"
            } else {
                set place "[partition [get_full_name $endpoint]] [get_name $endpoint]"
            }
            set key "[expr {$clock eq {} ? {unclocked} : [get_name $clock]}] at $place"
            dict incr groups $key
            set end_slack [get_property $end slack]
            if {![info exists group_worst($key)] || $end_slack < [lindex $group_worst($key) 0]} {
                set group_worst($key) [list $end_slack [get_full_name [get_property $end startpoint]] \
                                           [get_full_name $endpoint]]
            }
            set note [path_note $end]
            if {[string match crosses* $note]} { incr crossing }
            if {[string match "*SRAM*" $note]} { incr at_srams }
        }
        set first [lindex $worst 0]
        set slack [get_property $first slack]
        puts [format "worst %s slack %.1f ps, %d violating endpoints (%d on paths across a lane boundary,\
            %d at SRAMs)" $check $slack [dict size $failing] $crossing $at_srams]
        if {$check eq "setup"} {
            # The worst setup slack can end at a lockup latch, which borrows what it needs and so reads 0.0
            # whatever the margin elsewhere: the worst at the flops' data pins and the SRAMs' inputs shows that
            # margin.
            set flop_ends [all_registers -edge_triggered -data_pins]
            set flop_pins [llength $flop_ends]
            foreach sram $::sram_cells {
                foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
                    if {![string equal -nocase [get_property $pin lib_pin_name] clk]} { lappend flop_ends $pin }
                }
            }
            set flop_slack ""
            foreach end [find_timing_paths -to $flop_ends -path_delay max -group_path_count 1 -endpoint_path_count 1] {
                if {$flop_slack eq "" || [get_property $end slack] < [lindex $flop_slack 0]} {
                    set flop_slack [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
                }
            }
            if {$flop_slack eq ""} { stop "no setup path ends at a flop or an SRAM" }
            puts [format "worst setup slack at flops and SRAMs %.1f ps (%d register data pins, %d SRAM input pins),\
                at %s" [lindex $flop_slack 0] $flop_pins [expr {[llength $flop_ends] - $flop_pins}] \
                [lindex $flop_slack 1]]
        }
        if {[dict size $groups]} {
            puts "violating endpoints by capture clock, partition and pin:"
            foreach key [lsort -dictionary [dict keys $groups]] {
                lassign $group_worst($key) group_slack start finish
                puts [format "  %-28s %5d, worst %.1f: %s > %s" $key [dict get $groups $key] $group_slack $start \
                          $finish]
            }
            array unset group_worst
        }
        puts [format "%8s  %-14s  %s" slack group "startpoint > endpoint"]
        foreach end $worst {
            set clock [get_property $end endpoint_clock]
            set group [expr {$clock eq "" ? "-" : [get_name $clock]}]
            puts [format "%8.1f  %-14s  %s > %s" [get_property $end slack] $group \
                      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
            set note [path_note $end]
            if {$note ne ""} { puts [format "%8s  %-14s  %s" "" "" $note] }
        }
        puts ""
        report_checks -path_delay $kind -to [get_property $first endpoint] -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1
        judge "worst $check slack" $slack 0 min [path_note $first]
        judge "$check violating endpoints" [dict size $failing] 0 exact
    }

    if {$mode eq "func"} {
        # Link capture flops: the registers that each lane's link pins reach
        set registers [dict create]
        foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
        foreach lane $lanes {
            set number [string range $lane 6 end]
            set ports [get_ports -quiet [list lane${number}_rx_data[*] lane${number}_rx_valid]]
            if {![llength $ports]} { stop "no link ports of $lane" }
            set flops {}
            foreach cell [get_fanout -from $ports -flat -only_cells] {
                if {[dict exists $registers [get_full_name $cell]]} { lappend flops $cell }
            }
            if {![llength $flops]} { stop "no register behind the link pins of $lane" }
            set capture($lane,ports) $ports
            set capture($lane,flops) $flops
        }

        # Capture paths are measured twice: slack with the constraints' derates, then insertion and
        # data-to-clock skew without them, as the lane's own clock report does.
        foreach derated {1 0} {
            if {!$derated} { unset_timing_derate }
            foreach lane $lanes {
                foreach flop $capture($lane,flops) {
                    foreach kind {max min} {
                        set ends [find_timing_paths -from $capture($lane,ports) -to $flop -path_delay $kind \
                                      -group_path_count 1 -endpoint_path_count 1]
                        if {![llength $ends]} {
                            stop "no timed $kind path from the link pins of $lane to [get_full_name $flop]"
                        }
                        set end [lindex $ends 0]
                        if {$derated} {
                            lappend capture($lane,slack_$kind) [get_property $end slack]
                            continue
                        }
                        set start [[$end path] start_path]
                        set data [sta::time_sta_ui [expr {[$end data_arrival_time] - [$start arrival]}]]
                        set clock [sta::time_sta_ui [$end target_clk_delay]]
                        lappend capture($lane,clock) $clock
                        lappend capture($lane,offset_$kind) [expr {$clock - $data}]
                    }
                }
            }
        }

        # core_clk sinks, derates off
        set clock [get_clocks -quiet core_clk]
        if {![llength $clock]} { stop "no core_clk in $top_sdc" }
        set latencies [dict create]
        foreach transition {rise fall} {
            foreach pin [all_registers -${transition}_clock $clock -clock_pins] {
                set latency [pin_latency $pin $transition $clock]
                set instance [get_full_name [get_property $pin instance]]
                if {$latency eq ""} { stop "no core_clk latency at [get_full_name $pin]" }
                set kind [expr {[is_sram $instance] ? "sram" : "flop"}]
                dict lappend latencies $kind $latency
                dict lappend latencies $kind,[partition $instance] $latency
                if {![dict exists $latencies latest,$kind] || $latency > [dict get $latencies latest,$kind]} {
                    dict set latencies latest,$kind $latency
                    dict set latencies latest_pin,$kind [get_full_name $pin]
                }
            }
        }
        foreach kind {flop sram} {
            if {![dict exists $latencies $kind]} { stop "core_clk reaches no $kind clock pin" }
        }
        set lane_pins [dict create]
        foreach lane $lanes {
            set loads {}
            foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/core_clk]] {
                if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
                    lappend loads [pin_latency $pin rise $clock]
                }
            }
            if {![llength $loads] || "" in $loads} { stop "no core_clk arrival behind the core_clk pin of $lane" }
            dict set lane_pins $lane [tcl::mathfunc::max {*}$loads]
        }

        puts ""
        puts "== core_clk insertion"
        puts "Latency from the core_clk port at the active edge, derates off. A lane's pin arrival is taken at the"
        puts "first cell behind its core_clk pin. SRAM clock pins count toward the insertion limit as estimates, since"
        puts "their models are abstract. The skew is that of the flops alone."
        puts [format "%-28s %7s %8s %8s %8s" sinks count min max spread]
        set rows [list "flops, whole block" flop "SRAM pins, estimate" sram "flops, top" flop,top \
                      "SRAM pins, top" sram,top]
        foreach lane $lanes { lappend rows "flops, $lane" flop,$lane "SRAM pins, $lane" sram,$lane }
        foreach {label key} $rows {
            if {![dict exists $latencies $key]} continue
            set values [dict get $latencies $key]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts [format "%-28s %7d %8.1f %8.1f %8.1f" $label [llength $values] $low $high [expr {$high - $low}]]
        }
        puts "latest flop: [dict get $latencies latest_pin,flop]"
        puts "latest SRAM pin: [dict get $latencies latest_pin,sram]"
        set pin_values [dict values $lane_pins]
        set spread [expr {[tcl::mathfunc::max {*}$pin_values] - [tcl::mathfunc::min {*}$pin_values]}]
        puts "lane core_clk pins: [join [lmap {lane value} $lane_pins { format {%s %.1f} $lane $value }] {, }]"
        puts [format "spread between lane pins %.1f ps" $spread]

        set flop_values [dict get $latencies flop]
        set sram_values [dict get $latencies sram]
        set flop_skew [expr {[tcl::mathfunc::max {*}$flop_values] - [tcl::mathfunc::min {*}$flop_values]}]
        set all_values [concat $flop_values $sram_values]
        set all_skew [expr {[tcl::mathfunc::max {*}$all_values] - [tcl::mathfunc::min {*}$all_values]}]
        puts [format "skew with SRAM pins included %.1f ps (estimate, not judged)" $all_skew]
        judge "core_clk insertion, flops" [tcl::mathfunc::max {*}$flop_values] $targets::core_insertion_max_ps max
        judge "core_clk insertion, SRAM pins" [tcl::mathfunc::max {*}$sram_values] $targets::core_insertion_max_ps max \
            estimate
        judge "core_clk skew across the block, flops" $flop_skew $targets::core_skew_max_ps max
        judge "spread between lane core_clk pins" $spread $targets::lane_pin_spread_max_ps max

        puts ""
        puts "== link capture"
        puts "Insertion is the latest rx_clk arrival at a capture flop. Skew is the spread of clock less data arrival"
        puts "over the lane's capture flops, taken on the late and on the early paths from the link pins; the larger"
        puts "one is judged. Slacks carry the constraints' derates, the rest does not."
        puts [format "%-8s %5s %10s %10s %10s %10s %10s %8s" lane flops insertion setup hold "skew late" \
                  "skew early" skew]
        foreach lane $lanes {
            set flops [llength $capture($lane,flops)]
            set insertion [tcl::mathfunc::max {*}$capture($lane,clock)]
            set setup [tcl::mathfunc::min {*}$capture($lane,slack_max)]
            set hold [tcl::mathfunc::min {*}$capture($lane,slack_min)]
            set late $capture($lane,offset_max)
            set early $capture($lane,offset_min)
            set late_skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
            set early_skew [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
            set skew [expr {max($late_skew, $early_skew)}]
            puts [format "%-8s %5d %10.1f %10.1f %10.1f %10.1f %10.1f %8.1f" $lane $flops $insertion $setup $hold \
                      $late_skew $early_skew $skew]
            judge "$lane capture flops" $flops $targets::capture_flops exact
            judge "$lane rx_clk insertion" $insertion $targets::rx_insertion_max_ps max
            judge "$lane capture setup slack" $setup 0 min
            judge "$lane capture hold slack" $hold 0 min
            judge "$lane data-to-clock skew" $skew $targets::rx_capture_skew_max_ps max
        }
        puts ""
        puts "clock less data arrival at each capture flop, late and early paths"
        foreach lane $lanes {
            foreach flop $capture($lane,flops) late $capture($lane,offset_max) early $capture($lane,offset_min) {
                puts [format "  %-52s %8.1f %8.1f" [get_full_name $flop] $late $early]
            }
        }
    }

    puts ""
    puts "== results"
    puts [format "%-46s %10s %10s  %-4s  %s" figure value limit "" note]
    foreach row $::results { puts $row }
    if {[llength $::failures]} { stop [join $::failures {; }] }
    puts "FLAT $session PASS"
}

if {[catch run_session message]} { stop "script error: [lindex [split $message \n] 0]" }
exit 0
