# Flat clock check of the whole block at one corner
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] floorplan_targets.tcl]

set corner [required_env CLOCK_CORNER]
if {[lsearch -exact {SS FF} $corner] < 0} { check_abort "CLOCK_CORNER must be SS or FF" }
check_begin clocks_[string tolower $corner]

proc ps {seconds} { expr {$seconds * 1e12} }

# Clock arrival at a clock pin at its active edge, less the time of that edge, in ps. A register clocked on the
# falling edge is read at the fall, every other pin at the rise. Taking the later of the two edges instead
# overstates the insertion by the slower fall of the tree's buffers (701.3 ps against 646.7 at SS on the top-r10
# layout with lane-r6, where flat timing read 646.2).
proc pin_latency {pin clock} {
    lassign [lmap edge [$clock waveform] {ps $edge}] rise_edge fall_edge
    if {[info exists ::falling_pins([get_full_name $pin])]} {
        set arrival [get_property $pin arrival_max_fall]
        set edge $fall_edge
    } else {
        set arrival [get_property $pin arrival_max_rise]
        set edge $rise_edge
    }
    if {$arrival eq "" || $arrival <= -1e20} { return "" }
    return [expr {$arrival - $edge}]
}

proc clock_of_port {port_name} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $port_name} { return $clock }
        }
    }
    check_abort "no clock on port $port_name in the constraints"
}

# Clock pins of registers and SRAMs in a clock's domain, by instance prefix
proc clock_sinks {clock prefix} {
    foreach pin [all_registers -fall_clock $clock -clock_pins] { set ::falling_pins([get_full_name $pin]) 1 }
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$prefix eq "" || [string match $prefix* [get_full_name $pin]]} { lappend sinks $pin }
    }
    return $sinks
}

proc latency_range {pins clock} {
    set low 1e9
    set high -1e9
    set worst ""
    foreach pin $pins {
        set latency [pin_latency $pin $clock]
        if {$latency eq ""} continue
        if {$latency > $high} {
            set high $latency
            set worst [get_full_name $pin]
        }
        set low [expr {min($low, $latency)}]
    }
    if {$high < $low} { return "" }
    return [list $low $high $worst]
}

# Data inputs of the registers that a lane's link pins reach, as the endpoints of their timed paths
proc capture_pins {lane} {
    set ports [get_ports [list lane${lane}_rx_data* lane${lane}_rx_valid]]
    if {[llength $ports] == 0} { check_abort "no link ports of lane $lane" }
    set pins {}
    foreach end [find_timing_paths -from $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        lappend pins [$end pin]
    }
    return [lsort -unique $pins]
}

# Data path delay and clock delay of the worst path to a pin, in ps
proc path_figures {pin kind} {
    set ends [find_timing_paths -to $pin -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} { return "" }
    set end [lindex $ends 0]
    set path [$end path]
    set start [$path start_path]
    set data [expr {[ps [$end data_arrival_time]] - [ps [$start arrival]]}]
    return [list $data [ps [$end target_clk_delay]] [ps [$end slack]]]
}

proc run_clock_check {} {
    global corner
    set top_netlist [required_file TOP_NETLIST]
    set lane_netlist [required_file LANE_NETLIST]
    set sdc [required_file CLOCK_SDC]
    set top_spef [required_file TOP_SPEF]
    set lane_spef [required_file LANE_SPEF]
    set estimated [expr {[info exists ::env(PARASITICS_ESTIMATED)] && $::env(PARASITICS_ESTIMATED)}]

    # Corner views. The fakeram models are typical-only, so every figure that reaches an SRAM is an estimate.
    set lib [platform_folder]/lib/NLDM
    foreach flavour {RVT LVT SLVT} {
        foreach file [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                          OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                          SEQ_${flavour}_${corner}_nldm_220123.lib] {
            read_liberty $lib/asap7sc7p5t_$file
        }
    }
    foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram7_256x256} { read_liberty $lib/$macro.lib }
    read_verilog $lane_netlist
    read_verilog $top_netlist
    if {[catch {link_design tpf_top} message]} { check_abort "cannot link tpf_top: $message" }
    set lanes {}
    foreach cell [get_cells u_lane*] {
        if {[regexp {^u_lane[0-9]+$} [get_full_name $cell]]} { lappend lanes [get_full_name $cell] }
    }
    set lanes [lsort -dictionary $lanes]
    if {[llength $lanes] != $targets::lane_count} { check_abort "[llength $lanes] lanes in the top netlist" }

    set ::clock_tree_built 1
    if {[catch {uplevel #0 [list source $sdc]} message]} { check_abort "cannot read $sdc: $message" }
    read_spef $top_spef
    foreach lane $lanes { read_spef -path $lane $lane_spef }
    set_propagated_clock [all_clocks]
    puts "corner $corner, parasitics [expr {$estimated ? {estimated from placement} : {extracted}}]"

    # Capture paths, with the constraints' derates
    set capture {}
    foreach lane $lanes {
        set number [string range $lane 6 end]
        set pins [capture_pins $number]
        dict set ::capture_pins $lane $pins
        set setup 1e9
        set hold 1e9
        foreach pin $pins {
            set late [path_figures $pin max]
            set early [path_figures $pin min]
            if {$late eq "" || $early eq ""} {
                check_abort "no timed path from the link pins to [get_full_name $pin]"
            }
            set setup [expr {min($setup, [lindex $late 2])}]
            set hold [expr {min($hold, [lindex $early 2])}]
        }
        dict set capture $lane [list [llength $pins] $setup $hold]
    }

    # Insertion and skew are properties of the trees, so they are measured without the OCV derates.
    unset_timing_derate

    set core_clock [clock_of_port core_clk]
    set all_core [clock_sinks $core_clock ""]
    if {[llength $all_core] == 0} { check_abort "core_clk reaches no register" }
    lassign [latency_range $all_core $core_clock] core_low core_high core_worst

    set lane_rows {}
    set pin_latencies {}
    foreach lane $lanes {
        set number [string range $lane 6 end]
        set lane_pin_loads {}
        foreach pin [get_pins -of_objects [get_nets $lane/core_clk]] {
            if {[string match $lane/* [get_full_name $pin]] && [get_property $pin direction] eq "input"
                && ![get_property $pin is_hierarchical]} {
                lappend lane_pin_loads $pin
            }
        }
        if {[llength $lane_pin_loads] == 0} { check_abort "$lane/core_clk drives nothing inside the lane" }
        # A lane without its tree gives no useful insertion, so it fails here rather than later by its figures.
        if {[llength $lane_pin_loads] > $targets::lane_clock_pin_loads_max} {
            check_fail "$lane has no clock tree: core_clk drives [llength $lane_pin_loads] pins inside it"
        }
        lassign [latency_range $lane_pin_loads $core_clock] - pin_latency -
        set driver_latency ""
        foreach net [get_nets -of_objects [get_pins $lane/core_clk]] {
            foreach pin [get_pins -of_objects $net] {
                if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
                    set driver_latency [pin_latency $pin $core_clock]
                }
            }
        }
        dict set pin_latencies $lane $pin_latency
        set sinks [clock_sinks $core_clock $lane/]
        if {[llength $sinks] == 0} { check_abort "core_clk reaches no register in $lane" }
        lassign [latency_range $sinks $core_clock] lane_low lane_high

        set rx_clock [clock_of_port lane${number}_rx_clk]
        set rx_sinks [clock_sinks $rx_clock $lane/]
        if {[llength $rx_sinks] == 0} { check_abort "lane${number}_rx_clk reaches no register in $lane" }
        lassign [latency_range $rx_sinks $rx_clock] - rx_high -

        set offsets_late {}
        set offsets_early {}
        foreach pin [dict get $::capture_pins $lane] {
            lassign [path_figures $pin max] data clock
            lappend offsets_late [expr {$data - $clock}]
            lassign [path_figures $pin min] data clock
            lappend offsets_early [expr {$data - $clock}]
        }
        set capture_skew [expr {[tcl::mathfunc::max {*}$offsets_late] - [tcl::mathfunc::min {*}$offsets_early]}]
        lappend lane_rows [list $lane $driver_latency $pin_latency $lane_low $lane_high $rx_high $capture_skew \
                               {*}[dict get $capture $lane]]
    }

    puts ""
    puts "Clocks and link capture at $corner (ps)"
    puts "top_drv is the arrival at the top's cell that drives the lane's core_clk pin, core_pin the arrival at the"
    puts "first cells inside the lane."
    puts "in_skew is the skew among the lane's core_clk sinks."
    puts "The core_clk figures take in SRAM clock pins, whose models are typical-only, so they are estimates."
    if {$estimated} { puts "Every figure is an estimate: the wires are estimated from placement." }
    puts [format "%-8s %8s %8s %8s %8s %8s %8s %6s %8s %s" \
              lane top_drv core_pin core_min core_max in_skew rx_ins flops cap_skew setup/hold]
    table_rule
    foreach row $lane_rows {
        lassign $row lane driver_latency pin_latency lane_low lane_high rx_high capture_skew flops setup hold
        set driver [expr {$driver_latency eq "" ? "-" : [format %.1f $driver_latency]}]
        puts [format "%-8s %8s %8.1f %8.1f %8.1f %8.1f %8.1f %6d %8.1f %s" $lane $driver $pin_latency $lane_low \
                  $lane_high [expr {$lane_high - $lane_low}] $rx_high $flops $capture_skew \
                  "[format %.1f $setup]/[format %.1f $hold]"]
    }

    table_head "Clock targets at $corner (ps)"
    foreach row $lane_rows {
        lassign $row lane - pin_latency lane_low lane_high rx_high capture_skew flops
        # The lane pin and in-lane skew figures are budgets at SS, so FF only shows them
        if {$corner eq "SS"} {
            judged_row "$lane core_clk pin insertion" $pin_latency "" $targets::lane_pin_insertion_max_ps %.1f
            judged_row "$lane core_clk skew inside" [expr {$lane_high - $lane_low}] "" $targets::lane_skew_max_ps %.1f
        } else {
            table_row "$lane core_clk pin insertion" [format %.1f $pin_latency] "SS budget" ""
            table_row "$lane core_clk skew inside" [format %.1f [expr {$lane_high - $lane_low}]] "SS budget" ""
        }
        judged_row "$lane rx_clk insertion" $rx_high "" $targets::rx_insertion_max_ps %.1f
        judged_row "$lane capture data-to-clock skew" $capture_skew "" $targets::rx_capture_skew_max_ps %.1f
        judged_row "$lane capture flops" $flops $targets::capture_flops $targets::capture_flops %d
    }
    set by_latency [lsort -real -stride 2 -index 1 $pin_latencies]
    set earliest [lindex $by_latency 0]
    set latest [lindex $by_latency end-1]
    judged_row "spread between lane pins, $earliest to $latest" \
        [expr {[dict get $pin_latencies $latest] - [dict get $pin_latencies $earliest]}] \
        "" $targets::lane_pin_spread_max_ps %.1f
    judged_row "core_clk insertion, any sink" $core_high "" $targets::core_insertion_max_ps %.1f
    puts "  latest sink: $core_worst"
    judged_row "core_clk skew across the block" [expr {$core_high - $core_low}] "" $targets::core_skew_max_ps %.1f
    table_row "core_clk sinks" [llength $all_core] "" ""
}

check_run run_clock_check
