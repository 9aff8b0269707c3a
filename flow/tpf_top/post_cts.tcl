# After the tree: SRAM clocks onto the register tree, then repair against port budgets that follow the tree

global block dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre_of {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets of the tree: nets driven by a tree buffer that reach register clock pins
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match clkbuf_* [[$iterm getInst] getName]]} {
            lappend leaves [list $net {*}[centre_of [$inst findITerm Y]]]
            break
        }
    }
}

# Each SRAM's clock pin joins the nearest leaf net, so that it is clocked with the flops around it
foreach entry $::tpf_sram_clock_pins {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [centre_of $iterm] x y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of the clock tree for $inst_name/$pin_name"
    }
    $iterm connect $best
}

# Port delays now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TPF_SDC)
set_propagated_clock [all_clocks]

# Repair on wires from a global route, since estimates from the placement price the double-width trunk as a
# plain signal wire, about three times its resistance
set_routing_layers -signal $::env(TPF_SIGNAL_LAYERS) -clock $::env(TPF_CLOCK_LAYERS)
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement
