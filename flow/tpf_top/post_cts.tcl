# After the tree: SRAM clocks onto the register tree, then repair against port budgets that follow the tree

global block dbu
source $::env(TOP_FLOW_DIR)/place_util.tcl

# Port delays now count from the registers' mean clock arrival, each corner's own
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/port_reference.tcl
read_sdc $::env(TPF_SDC)
set_propagated_clock [all_clocks]

# Clock arrivals come from a global route, since estimates from the placement price the double-width trunk as
# a plain signal wire, about three times its resistance
set_routing_layers -signal $::env(TPF_SIGNAL_LAYERS) -clock $::env(TPF_CLOCK_LAYERS)
proc route_and_estimate {} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
}
route_and_estimate

proc mean_arrival {tap} {
    set times {}
    foreach pin [clock_sinks [[$tap findITerm Y] getNet]] {
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time] && abs($time) < 1e6} {
            lappend times $time
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# Taps of the top's own registers: core_clk's by lane and by lane pair for the clock gates, and ring_clk's for
# the free ring registers and the clock gates
set core_taps {}
set ring_taps {}
foreach inst [$block getInsts] {
    if {[regexp {(^|/)clk_(gate_)?tap_} [$inst getName]]} {
        lappend core_taps $inst
    } elseif {[regexp {(^|/)clk_ring_(gate_)?tap} [$inst getName]]} {
        lappend ring_taps $inst
    }
}
if {![llength $core_taps]} {
    error "no taps of the top's registers in the clock tree"
}

# Balance the subtrees of a clock: a tap whose registers see the clock early gets buffers ahead of it, as many as
# fill the gap to the latest subtree, and the next round mends what the new routes change. The pads are cells, as
# the subtrees mostly are, so the balance holds at the fast corner too.
set ::pad_cell BUFx4f_ASAP7_75t_SL
set ::pad_delay 16.0
set ::pads {}
proc balance {clock taps} {
    global pad_cell pad_delay pads
    set target [tcl::mathfunc::max {*}[lmap tap $taps { mean_arrival $tap }]]
    for {set round 0} {$round < 6} {incr round} {
        set means [lmap tap $taps { mean_arrival $tap }]
        set padded 0
        foreach tap $taps mean $means {
            set needed [expr {int(round(($target - $mean) / $pad_delay))}]
            for {set count 0} {$count < $needed} {incr count} {
                set first [$tap findITerm A]
                lassign [pin_centre $first] x y
                set feed [sta::db_net_to_sta [$first getNet]]
                set held [[$first getNet] isDoNotTouch]
                if {$held} { unset_dont_touch $feed }
                set pad [buffer clk_pad_[llength $pads] [list [sta::db_to_sta_pin $first]] $x $y $pad_cell]
                if {$held} { set_dont_touch $feed }
                lappend pads [$pad getName]
                incr padded
            }
        }
        puts "$clock balance round $round: subtrees [format %.1f [tcl::mathfunc::min {*}$means]] to\
            [format %.1f [tcl::mathfunc::max {*}$means]] ps against [format %.1f $target] ps, $padded pads"
        if {!$padded} break
        route_and_estimate
    }
}
balance core_clk $core_taps
if {[llength $ring_taps] > 1} {
    balance ring_clk $ring_taps
}
if {[llength $::pads]} {
    set_dont_touch [get_cells $::pads]
}

# Lane taps by position, with the depth of each one's register tree: the mean arrival at its registers less the
# arrival at its own output
set lane_taps {}
foreach tap $core_taps {
    if {[string match clk_tap_* [$tap getName]]} {
        set depth [expr {[mean_arrival $tap] - [get_property [sta::db_to_sta_pin [$tap findITerm Y]] arrival_max_rise]}]
        lappend lane_taps [list [lindex [pin_centre [$tap findITerm Y]] 0] $tap $depth]
    }
}

# Each SRAM takes two buffers of its own on the net of the nearest lane tap, placed beside the tap. The SRAMs then
# see the clock ahead of the registers under that tap, which leaves their read paths more time and takes part of
# the 50 ps hold that the SRAM inputs ask for. With one buffer the earliest SRAM saw the clock 123 ps before the
# latest lane SRAM (top-r33), over the block's skew of 120 ps, so a small pad goes ahead of each SRAM's buffer.
# The pad, the buffer and the wire to the SRAM take about 60 ps, so the SRAM is only ahead under a tap whose tree is
# deeper than that. A tap with few registers has a shallow tree and its balance pads stand ahead of it: an SRAM on
# such a tap saw the clock 30 ps after the tap's registers and 75 ps after the other SRAMs, and its inputs took
# 585 hold buffers (top-r47). An SRAM therefore takes the nearest tap whose tree is at least sram_tap_depth deep.
set sram_tap_depth 90.0
set index 0
foreach entry $::tpf_sram_clock_pins {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set x [lindex [pin_centre $iterm] 0]
    set by_distance [lsort -real -index 0 [lmap tap $lane_taps { list [expr {abs([lindex $tap 0] - $x)}] {*}$tap }]]
    set best [lindex $by_distance 0]
    foreach tap $by_distance {
        if {[lindex $tap 3] >= $sram_tap_depth} {
            set best $tap
            break
        }
    }
    puts "SRAM $inst_name on [[lindex $best 2] getName], tree depth [format %.1f [lindex $best 3]] ps"
    set tap [lindex $best 2]
    set tap_net [[$tap findITerm Y] getNet]
    set sram_pad [odb::dbInst_create $block [[ord::get_db] findMaster $::pad_cell] clk_sram_pad_$index]
    set pad_net [odb::dbNet_create $block clk_sram_feed_$index]
    $pad_net setSigType CLOCK
    [$sram_pad findITerm A] connect $tap_net
    [$sram_pad findITerm Y] connect $pad_net
    set sram_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clk_sram_buffer_$index]
    set sram_net [odb::dbNet_create $block clk_sram_$index]
    $sram_net setSigType CLOCK
    [$sram_buffer findITerm A] connect $pad_net
    [$sram_buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    lassign [pin_centre [$tap findITerm Y]] tap_x tap_y
    place_on_row $sram_pad $tap_x [expr {$tap_y - 1.5}]
    place_on_row $sram_buffer $tap_x [expr {$tap_y - 2.0}]
    incr index
}
global_connect

# Repair, hold at both corners
route_and_estimate
repair_timing_helper
detailed_placement
