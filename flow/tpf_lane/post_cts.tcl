# After the tree: SRAM clocks, link data delay, and repair against port budgets that follow the tree
source $::env(FLOW_COMMON)/stage_setup.tcl
set block [ord::get_db_block]

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Source port of a tree net, followed up through buffers and inverters
proc tree_source {net} {
    for {set level 0} {$level < 32} {incr level} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Leaves of the free-running trees: tree buffers that drive register clock pins, with their port
set leaves {}
set seen {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lappend leaves [list [$driver getInst] [tree_source $net] {*}[pin_center $driver]]
}

# Each SRAM clock pin gets a buffer of its own on the net that feeds the nearest leaf buffer of its clock, so
# that it is clocked with the flops around it. On the leaf net itself its 25 fF would slow those flops.
set dbu [$block getDbUnitsPerMicron]
foreach entry $::sram_clock_pins {
    lassign $entry inst_name port
    set pin [[$block findInst $inst_name] findITerm clk]
    lassign [pin_center $pin] x y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf buffer source leaf_x leaf_y
        if {$source ne $port} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no leaf of the $port tree for $inst_name" }
    $pin connect [[$best findITerm A] getNet]

    # The buffer stands 3 um out from the SRAM's pin edge. At the end of the row beside the SRAM its rails are fed
    # from one side, and static drop on VSS reached 1.05% there (run lane-r7), over the lane's 1.0%.
    set macro_box [[$block findInst $inst_name] getBBox]
    set outward [expr {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 3.0 : -3.0}]
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins $inst_name/clk] \
        -location [list [expr {double($x) / $dbu + $outward}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clkbuf -net_name sram_clk
    puts [format "clock tree: %s beside leaf %s, %.1f um away" $inst_name [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Link data delay
# Each link input passes its port buffer and a chain of five buffers before its two capture flops. The clock
# reaches those flops through the root mux and its tree about 150 ps after the pin at SS, so the chain moves the
# capture toward the middle of the data window, and in shift mode, where scan_clk reaches them later than the
# core's registers, it keeps hold. The chains are alike and held by dont_touch, so that repair neither removes
# them nor pads single bits, which would spread the data-to-clock skew.
set capture_group [$block findGroup capture_flops]
set held_cells {}
set held_nets {}
foreach port [$block getBTerms] {
    if {![string match {rx_data*} [$port getName]] && [$port getName] ne "rx_valid"} continue
    set loads [lmap term [[$port getNet] getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $loads] != 1} { error "link input [$port getName] has [llength $loads] loads, not its port buffer alone" }
    set buffer [[lindex $loads 0] getInst]
    lappend held_nets [[$port getNet] getName]
    lappend held_cells [$buffer getName]
    lassign [$buffer getLocation] x y
    for {set stage 0} {$stage < 5} {incr stage} {
        set net [[$buffer findITerm Y] getNet]
        lappend held_nets [$net getName]
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
            -net [get_nets -of_objects [get_pins [$buffer getName]/Y]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name link_delay -net_name link_delay]]
        $capture_group addInst $buffer
        lappend held_cells [$buffer getName]
    }
    lappend held_nets [[[$buffer findITerm Y] getNet] getName]
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
puts "link delay: [llength $held_cells] cells held on the link inputs"
detailed_placement

# Synchronizer first stages
# In shift mode scan_clk reaches both sides of every clock crossing, through the core_clk pin on one side and
# through the scan_clk pin and a root mux on the other. The first stages then see a hold check that the
# functional constraints waive, so each gets two buffers, held by dont_touch, for the trees' difference at FF.
set sync_buffers {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![regexp {(^|/)stage1(\\?\[|\$|$)} [file tail [$inst getName]]]} continue
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < 2} {incr stage} {
        lappend sync_buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$inst getName]/D] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name sync_hold -net_name sync_hold]
    }
}
set_dont_touch $sync_buffers
puts "synchronizers: [llength $sync_buffers] hold buffers on first stages"
detailed_placement

# Port delays now count from the registers' mean clock arrival, each corner's own
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/port_reference.tcl
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
