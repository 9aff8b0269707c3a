# core_clk trunk and H-tree to the lanes, placed by hand ahead of the tree builder

global tpf_sram_clock_pins
source $::env(FLOW_COMMON)/stage_setup.tcl
source $::env(TOP_FLOW_DIR)/place_util.tcl
set trunk_cell BUFx16f_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_SL
set trunk_step $::env(TPF_TRUNK_STEP)

# Lanes in column order and the net that reaches all their core_clk pins
set lanes [lanes_in_order]
set root_net [[[lindex $lanes 0] findITerm core_clk] getNet]
foreach lane $lanes {
    if {[[$lane findITerm core_clk] getNet] ne $root_net} {
        error "[$lane getName]/core_clk is not on the net of [[lindex $lanes 0] getName]/core_clk"
    }
}

# Root mux beside the core_clk pin
set root_output ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set root_output $iterm
    }
}
if {$root_output eq ""} {
    error "the lanes' clock net [$root_net getName] has no driver"
}
set root_driver [$root_output getInst]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {[$port_box xMin] / double($dbu) + 1.0}]
set root_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]
place_on_row $root_driver $root_x $root_y

# The mux takes the SLVT flavour of its cell, the same as the trunk's buffers
set fast_mux [[ord::get_db] findMaster [regsub {_R$|_L$} [[$root_driver getMaster] getName] _SL]]
if {$fast_mux ne "NULL"} {
    $root_driver swapMaster $fast_mux
}

# The top's own sinks. Free registers join the tap of the nearest lane, clock gates the gate tap of the nearest
# lane pair or the centre.
set lane_pins [lmap lane $lanes { pin_centre [$lane findITerm core_clk] }]
set pin_y [lindex $lane_pins 0 1]
set tree_lines [clock_tree_lines]
set tree_y [dict get $tree_lines tree_y]
set lane_x [lmap pin $lane_pins { lindex $pin 0 }]
set pair_x {}
for {set k 0} {$k < 4} {incr k} {
    lappend pair_x [expr {([lindex $lane_x [expr {2 * $k}]] + [lindex $lane_x [expr {2 * $k + 1}]]) / 2.0}]
}
proc nearest {x positions} {
    set best 0
    for {set k 1} {$k < [llength $positions]} {incr k} {
        if {abs($x - [lindex $positions $k]) < abs($x - [lindex $positions $best])} {
            set best $k
        }
    }
    return $best
}

# Half perimeter of the box round the registers behind a clock gate, in um
proc register_spread {net} {
    set boxes [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        [$iterm getInst] getBBox
    }]
    if {![llength $boxes]} { return 0.0 }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    return [expr {($x1 - $x0 + $y1 - $y0) / double($::dbu)}]
}

# A clock gate whose registers spread wide, such as the ring bridge's commit gate (267 registers over 184 um),
# gets a tree three levels deeper than the others. Such gates hang on a tap of their own at the centre of the
# H-tree, so that the balance pads them instead of padding every other subtree up to them.
set wide_gate_spread 150.0

# SRAM clock pins leave the net now and join the register tree after it is built, because the tree builder
# would otherwise give them a macro tree of their own that runs far ahead of the flops.
set ::tpf_sram_clock_pins {}
set lane_sinks [lrepeat 8 {}]
set gate_sinks [lrepeat 4 {}]

set centre_gate_sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getMaster] eq [[lindex $lanes 0] getMaster]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ::tpf_sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
        continue
    }
    set x [lindex [pin_centre $iterm] 0]
    set pin [sta::db_to_sta_pin $iterm]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        if {[register_spread [[[$iterm getInst] findITerm GCLK] getNet]] > $wide_gate_spread} {
            lappend centre_gate_sinks $pin
            continue
        }
        set k [nearest $x $pair_x]
        lset gate_sinks $k [concat [lindex $gate_sinks $k] [list $pin]]
    } else {
        set k [nearest $x $lane_x]
        lset lane_sinks $k [concat [lindex $lane_sinks $k] [list $pin]]
    }
}

# Every branch point holds one buffer for each direction, so that no buffer drives two long arms. Each lane's
# buffer drives the lane pin and the tap of the top's registers under that lane, both at the end of one arm.
set taps {}
set lane_level {}
for {set index 0} {$index < 8} {incr index} {
    set loads [list [sta::db_to_sta_pin [[lindex $lanes $index] findITerm core_clk]]]
    set x [lindex $lane_x $index]
    if {[llength [lindex $lane_sinks $index]]} {
        set tap [buffer clk_tap_$index [lindex $lane_sinks $index] $x [expr {$tree_y - 3.0}] $tap_cell]
        lappend loads [input_of $tap]
        lappend taps [[[$tap findITerm Y] getNet] getName]
    }
    set k [expr {$index / 2}]
    lappend lane_level [buffer clk_h2_$index $loads [lindex $pair_x $k] $tree_y $trunk_cell]
}

# Pair level. The clock gates of a pair hang on a tap one level up, because a gate and the short tree behind it
# take about one level longer than the free registers' tree.
set pair_level {}
set h1_x {}
for {set k 0} {$k < 4} {incr k} {
    lappend h1_x [expr {([lindex $pair_x [expr {$k & 2}]] + [lindex $pair_x [expr {$k | 1}]]) / 2.0}]
}
for {set k 0} {$k < 4} {incr k} {
    set loads [list [input_of [lindex $lane_level [expr {2 * $k}]]] [input_of [lindex $lane_level [expr {2 * $k + 1}]]]]
    if {[llength [lindex $gate_sinks $k]]} {
        set tap [buffer clk_gate_tap_$k [lindex $gate_sinks $k] [expr {[lindex $pair_x $k] + 2.0}] \
            [expr {$tree_y - 3.0}] $tap_cell]
        lappend loads [input_of $tap]
        lappend taps [[[$tap findITerm Y] getNet] getName]
    }
    lappend pair_level [buffer clk_h1_$k $loads [lindex $h1_x $k] $tree_y $trunk_cell]
}

# Half level: a repeater halfway along each long arm, and a buffer for each arm at the centre of the H-tree
set west_x [lindex $h1_x 0]
set east_x [lindex $h1_x 2]
set centre_x [expr {($west_x + $east_x) / 2.0}]
set west_arm [buffer clk_arm_0 [list [input_of [lindex $pair_level 0]] [input_of [lindex $pair_level 1]]] \
    [expr {($west_x + $centre_x) / 2.0}] $tree_y $trunk_cell]
set east_arm [buffer clk_arm_1 [list [input_of [lindex $pair_level 2]] [input_of [lindex $pair_level 3]]] \
    [expr {($east_x + $centre_x) / 2.0}] $tree_y $trunk_cell]
set west [buffer clk_h0_0 [list [input_of $west_arm]] $centre_x $tree_y $trunk_cell]
set east [buffer clk_h0_1 [list [input_of $east_arm]] $centre_x $tree_y $trunk_cell]

# Trunk from the root mux north to its own row, east to the centre and north again to the tree's row, in equal
# steps of at most trunk_step. The trunk's row lies trunk_drop below the tree's, so that the trunk does not run
# beside the west arms of the H-tree: on the tree's row it ran alongside every west arm and loaded each with 1 to
# 3.6 fF of coupling, and the west half saw the clock 4.5 ps after the east half at the pair level (top-r37). The
# last trunk buffer drives the two centre buffers and the centre gate tap.
set trunk_drop $::env(TPF_TRUNK_DROP)
lassign [pin_centre $root_output] start_x start_y
set trunk_y [dict get $tree_lines trunk_y]
set rise [expr {$trunk_y - $start_y}]
set run [expr {$centre_x - $start_x}]
set length [expr {$rise + $run + $trunk_drop}]
set steps [expr {int(ceil($length / $trunk_step))}]
set next [list [input_of $west] [input_of $east]]
if {[llength $centre_gate_sinks]} {
    set tap [buffer clk_gate_tap_centre $centre_gate_sinks [expr {$centre_x + 2.0}] [expr {$tree_y - 3.0}] $tap_cell]
    lappend next [input_of $tap]
    lappend taps [[[$tap findITerm Y] getNet] getName]
}
set trunk {}
for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
    set along [expr {$length * $step / $steps}]
    if {$along <= $rise} {
        set x $start_x
        set y [expr {$start_y + $along}]
    } elseif {$along <= $rise + $run} {
        set x [expr {$start_x + $along - $rise}]
        set y $trunk_y
    } else {
        set x $centre_x
        set y [expr {$trunk_y + $along - $rise - $run}]
    }
    set inst [buffer clk_trunk_$step $next [expr {$x + 1.0}] $y $trunk_cell]
    set next [list [input_of $inst]]
    lappend trunk $inst
}

# Four times the least spacing on the trunk and H-tree, which the sizers leave alone. M6 and M7 take only widths
# of 32, 160, 288, 416 and 544 nm, so a double width (64 nm) is not legal there, and the router laid such a rule's
# wires at 32 nm without its spacing (top-r12 to top-r16). The rule keeps the least width and widens the spacing,
# which the router keeps. At twice the spacing the tree's nets carried up to 5.7 fF each of coupling to the wires
# beside them (top-r37), up to a third of their load, and it moved from run to run (top-r32, top-r33); at four
# times it is 0 to 3.8 fF, and the lane pins see the clock 7 to 10 ps sooner (top-r39 against top-r38).
create_ndr -name clock_trunk -spacing {M6:M7 *4}
set trunk_nets [list [$root_net getName]]
set tree [concat $trunk [list $west $east $west_arm $east_arm] $pair_level $lane_level]
foreach inst $tree {
    lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
}
# The router keeps clock nets that reach no register on the clock layers, but the lane pins count as clock pins
# of a macro, so the last level is held to M6 and M7 by name.
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
set_dont_touch [get_nets $trunk_nets]
set_dont_touch [get_cells [concat [list [$root_driver getName]] [lmap inst $tree { $inst getName }]]]

# The tree builder works below the taps only, and behind every clock gate
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend taps [$net getName]
        }
    }
}

# ring_clk reaches the lanes through the line of buffers that the placement put under their pins. Below the
# top's ring mux, the free ring registers and the clock gates get a tap each, as core_clk's do, so that the
# gated half can be balanced against the free one after the tree is built.
set ring_mux ""
foreach iterm [[[$block findBTerm ring_clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] ne [[lindex $lanes 0] getMaster] && ![string match *_line_* [$inst getName]]} {
        set ring_mux $inst
    }
}
if {$ring_mux eq ""} {
    error "ring_clk reaches no clock mux of the top"
}
set ring_output ""
foreach iterm [$ring_mux getITerms] {
    if {[$iterm isOutputSignal]} {
        set ring_output $iterm
    }
}
set ring_net [$ring_output getNet]
set ring_sinks {}
set ring_gates {}
foreach iterm [$ring_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend ring_gates [sta::db_to_sta_pin $iterm]
    } else {
        lappend ring_sinks [sta::db_to_sta_pin $iterm]
    }
}
lassign [pin_centre $ring_output] ring_x ring_y
foreach {kind loads} [list ring_tap $ring_sinks ring_gate_tap $ring_gates] {
    if {![llength $loads]} continue
    set tap [buffer clk_$kind $loads $ring_x $ring_y $tap_cell]
    lappend taps [[[$tap findITerm Y] getNet] getName]
}

# The tree below the taps is routed on M6 and M7 at the least width, and its builder prices wires so
set_wire_rc -clock -layers {M6 M7}

set ::env(CTS_ARGS) [list -clk_nets [lsort -unique $taps] -sink_clustering_enable -repair_clock_nets -max_skew 20 \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
puts "clock trunk: [llength $trunk] trunk buffers, tree nets [lsort -unique $taps]"
