# core_clk trunk and H-tree to the lanes, placed by hand ahead of the tree builder

global tpf_sram_clock_pins
source $::env(TOP_FLOW_DIR)/place_util.tcl
set trunk_cell BUFx16f_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_SL
set trunk_step 250.0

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

# The top's own sinks, by quarter of the strip, each quarter tapped at the H-tree's last level
set lane_pins [lmap lane $lanes { pin_centre [$lane findITerm core_clk] }]
set pin_y [lindex $lane_pins 0 1]
set tree_y [expr {$pin_y - 6.0}]
set pair_x {}
for {set k 0} {$k < 4} {incr k} {
    lappend pair_x [expr {([lindex $lane_pins [expr {2 * $k}] 0] + [lindex $lane_pins [expr {2 * $k + 1}] 0]) / 2.0}]
}
# SRAM clock pins leave the net now and join the register tree after it is built, because the tree builder
# would otherwise give them a macro tree of their own that runs far ahead of the flops.
set ::tpf_sram_clock_pins {}
set quarters {{} {} {} {}}
set gate_quarters {{} {} {} {}}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getMaster] eq [[lindex $lanes 0] getMaster]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ::tpf_sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
        continue
    }
    lassign [pin_centre $iterm] x y
    set nearest 0
    for {set k 1} {$k < 4} {incr k} {
        if {abs($x - [lindex $pair_x $k]) < abs($x - [lindex $pair_x $nearest])} {
            set nearest $k
        }
    }
    set pin [sta::db_to_sta_pin $iterm]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lset gate_quarters $nearest [concat [lindex $gate_quarters $nearest] [list $pin]]
    } else {
        lset quarters $nearest [concat [lindex $quarters $nearest] [list $pin]]
    }
}

# Lane drivers right below each lane's pin, for a sharp edge at the pin
set lane_drivers {}
foreach lane $lanes pin $lane_pins {
    lappend lane_drivers [buffer clk_lane_[llength $lane_drivers] \
        [list [sta::db_to_sta_pin [$lane findITerm core_clk]]] [lindex $pin 0] $tree_y $trunk_cell]
}

# Pair level: each buffer drives the lane drivers of a pair and the tap of its quarter's free registers. The
# clock gates of a quarter hang on a tap one level up, which the middle level drives, because a gate and the
# short tree behind it take about one level longer than the free registers' tree.
set last_level {}
set taps {}
set gate_taps {}
for {set k 0} {$k < 4} {incr k} {
    set pair [list [input_of [lindex $lane_drivers [expr {2 * $k}]]] [input_of [lindex $lane_drivers [expr {2 * $k + 1}]]]]
    set x [lindex $pair_x $k]
    if {[llength [lindex $quarters $k]]} {
        set tap [buffer clk_tap_$k [lindex $quarters $k] $x [expr {$tree_y - 3.0}] $tap_cell]
        lappend pair [input_of $tap]
        lappend taps [[[$tap findITerm Y] getNet] getName]
    }
    if {[llength [lindex $gate_quarters $k]]} {
        set tap [buffer clk_gate_tap_$k [lindex $gate_quarters $k] [expr {$x + 2.0}] [expr {$tree_y - 3.0}] $tap_cell]
        lappend gate_taps [input_of $tap]
        lappend taps [[[$tap findITerm Y] getNet] getName]
    } else {
        lappend gate_taps {}
    }
    lappend last_level [buffer clk_h2_$k $pair $x $tree_y $trunk_cell]
}

# Middle level, a repeater halfway along each of its two long arms, and the centre of the H-tree
set west_x [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2.0}]
set east_x [expr {([lindex $pair_x 2] + [lindex $pair_x 3]) / 2.0}]
set centre_x [expr {($west_x + $east_x) / 2.0}]
set west [buffer clk_h1_0 [concat [list [input_of [lindex $last_level 0]] [input_of [lindex $last_level 1]]] \
    [lindex $gate_taps 0] [lindex $gate_taps 1]] $west_x $tree_y $trunk_cell]
set east [buffer clk_h1_1 [concat [list [input_of [lindex $last_level 2]] [input_of [lindex $last_level 3]]] \
    [lindex $gate_taps 2] [lindex $gate_taps 3]] $east_x $tree_y $trunk_cell]
set west_arm [buffer clk_arm_0 [list [input_of $west]] [expr {($west_x + $centre_x) / 2.0}] $tree_y $trunk_cell]
set east_arm [buffer clk_arm_1 [list [input_of $east]] [expr {($east_x + $centre_x) / 2.0}] $tree_y $trunk_cell]
set centre [buffer clk_h0 [list [input_of $west_arm] [input_of $east_arm]] $centre_x $tree_y $trunk_cell]

# Trunk from the root mux north to the tree's row, then east to the centre, in equal steps. Steps of about
# 250 um gave the least delay on the double-width wire.
lassign [pin_centre $root_output] start_x start_y
set rise [expr {$tree_y - $start_y}]
set length [expr {$rise + $centre_x - $start_x}]
set steps [expr {int(ceil($length / $trunk_step))}]
set next $centre
set trunk [list $centre]
for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
    set along [expr {$length * $step / $steps}]
    if {$along <= $rise} {
        set x $start_x
        set y [expr {$start_y + $along}]
    } else {
        set x [expr {$start_x + $along - $rise}]
        set y $tree_y
    }
    set next [buffer clk_trunk_$step [list [input_of $next]] [expr {$x + 1.0}] $y $trunk_cell]
    lappend trunk $next
}

# Double width and spacing on the trunk and H-tree, which the sizers leave alone
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk_nets [list [$root_net getName]]
set tree [concat $trunk [list $west_arm $east_arm $west $east] $last_level $lane_drivers]
foreach inst $tree {
    lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}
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

# ring_clk reaches the lanes and the top's ring mux straight from its port. The tree builder gives it a tree of
# its own, and one below the ring mux.
lappend taps [[[$block findBTerm ring_clk] getNet] getName]
foreach iterm [[[$block findBTerm ring_clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] eq [[lindex $lanes 0] getMaster]} continue
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend taps [[$output getNet] getName]
        }
    }
}
set ::env(CTS_ARGS) [list -clk_nets [lsort -unique $taps] -sink_clustering_enable -repair_clock_nets \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
puts "clock trunk: [llength $trunk] trunk buffers, tree nets [lsort -unique $taps]"
