# core_clk insertion to the lane pins and their spread, at SS and FF

# Budgets of the specification's clock plan, in ps
set insertion_budget [expr {[info exists ::env(INSERTION_BUDGET)] ? $::env(INSERTION_BUDGET) : 420.0}]
set spread_budget [expr {[info exists ::env(SPREAD_BUDGET)] ? $::env(SPREAD_BUDGET) : 40.0}]

# Both corners: the flow's slow libraries and their fast twins, the lane's two views and the typical SRAMs
define_corners ss ff
foreach lib $::env(LIB_FILES) {
    if {$lib eq $::env(LANE_LIB_SLOW)} {
        read_liberty -corner ss $lib
        read_liberty -corner ff $::env(LANE_LIB_FAST)
    } elseif {[string match *fakeram* $lib]} {
        read_liberty -corner ss $lib
        read_liberty -corner ff $lib
    } else {
        read_liberty -corner ss $lib
        read_liberty -corner ff [string map {_SS_ _FF_} $lib]
    }
}
read_db $::env(DB)
read_sdc $::env(TPF_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are priced from a global route on the flow's layers
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
estimate_parasitics -global_routing

# Latest arrival of the rising edge at a pin, in ps
proc arrival_at {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no core_clk arrival at $pin in corner $corner"
    }
    return $late
}

set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == tpf_lane" *] { get_full_name $cell }]]

# Latest arrivals with the SDC's derates, then without them
proc lane_arrivals {lanes} {
    set found {}
    foreach corner {ss ff} {
        dict set found $corner [lmap lane $lanes { arrival_at $lane/core_clk $corner }]
    }
    return $found
}
set ocv [lane_arrivals $lanes]
foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
}
set nominal [lane_arrivals $lanes]

set lines [list [format "%-10s %12s %12s %12s %12s" lane "SS nominal" "FF nominal" "SS OCV late" "FF OCV late"]]
set index 0
foreach lane $lanes {
    lappend lines [format "%-10s %12.1f %12.1f %12.1f %12.1f" $lane [lindex [dict get $nominal ss] $index] \
        [lindex [dict get $nominal ff] $index] [lindex [dict get $ocv ss] $index] [lindex [dict get $ocv ff] $index]]
    incr index
}
foreach name {nominal ocv} {
    foreach corner {ss ff} {
        set times [dict get [set $name] $corner]
        set latest($name,$corner) [tcl::mathfunc::max {*}$times]
        set spread($name,$corner) [expr {$latest($name,$corner) - [tcl::mathfunc::min {*}$times]}]
    }
}
lappend lines [format "%-10s %12.1f %12.1f %12.1f %12.1f" latest $latest(nominal,ss) $latest(nominal,ff) $latest(ocv,ss) $latest(ocv,ff)]
lappend lines [format "%-10s %12.1f %12.1f %12.1f %12.1f" spread $spread(nominal,ss) $spread(nominal,ff) $spread(ocv,ss) $spread(ocv,ff)]

# The insertion budget holds at SS without derates, the spread with them at both corners
set failed 0
if {$latest(nominal,ss) > $insertion_budget} {
    lappend lines "FAIL insertion at SS $latest(nominal,ss) ps is over $insertion_budget ps"
    set failed 1
}
foreach corner {ss ff} {
    if {$spread(ocv,$corner) > $spread_budget} {
        lappend lines "FAIL spread at [string toupper $corner] $spread(ocv,$corner) ps is over $spread_budget ps"
        set failed 1
    }
}

# The top's own subtrees: each tap's registers and the SRAMs, by their mean arrival at both corners
source $::env(TOP_FLOW_DIR)/place_util.tcl
lappend lines [format "%-22s %6s %12s %12s" subtree sinks "SS nominal" "FF nominal"]
set subtree_means {}
set roots [lsort -dictionary [lmap inst [$block getInsts] {
    if {![regexp {^clk_(tap|gate_tap|sram)_} [$inst getName]]} continue
    $inst getName
}]]
foreach name $roots {
    set inst [$block findInst $name]
    set pins [clock_sinks [[$inst findITerm Y] getNet]]
    set row [list $name [llength $pins]]
    foreach corner {ss ff} {
        set times [lmap pin $pins { arrival_at [get_full_name $pin] $corner }]
        lappend row [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    }
    if {![string match clk_sram_* $name]} {
        lappend subtree_means [lindex $row 2]
    }
    lappend lines [format "%-22s %6d %12.1f %12.1f" {*}$row]
}
if {[llength $subtree_means]} {
    lappend lines [format "register subtrees at SS: %.1f to %.1f ps" [tcl::mathfunc::min {*}$subtree_means] \
        [tcl::mathfunc::max {*}$subtree_means]]
}

# The top's own registers, for comparison with the lanes' own budget
foreach corner {ss ff} {
    with_output_to_variable text { report_clock_latency -clock core_clk -scenes $corner -digits 1 }
    lappend lines "top registers at [string toupper $corner]:" [string trim $text]
}

set report [join $lines "\n"]
puts $report
set channel [open $::env(REPORT) w]
puts $channel $report
close $channel
if {$failed} {
    exit 1
}
