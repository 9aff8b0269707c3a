# Bad inputs of the checks, each made from the build's own layouts with one fault
source [file join [file dirname [info script]] ../../scripts/floorplan_targets.tcl]
set lef $::env(FLOW_HOME)/platforms/asap7/lef
set out $::env(OUT)
set buffer_masters {^(BUF|HB[0-9]|INV|CKINV)}
set scan_flop_masters {^SDF[HL]x[0-9]+_ASAP7}
set latch_masters {^D[HL]Lx[0-9]+_ASAP7}

proc load {def} {
    if {![file readable $def]} { error "no layout $def" }
    read_def $def
    return [ord::get_db_block]
}

proc master_of {inst} { [$inst getMaster] getName }

proc plain_name {inst} { string map {\\ {}} [$inst getName] }

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "[plain_name $inst] drives nothing"
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    error "[plain_name $inst] has no input"
}

proc reconnect {term net} {
    $term disconnect
    $term connect $net
}

# Next scan elements after a net, through buffers and inverters, as {load kind object}, where load is the
# net's own pin on the way there, so that moving it moves the chain and leaves the buffers behind
proc chain_next {net {depth 0}} {
    set found {}
    if {$net eq "NULL" || $depth > 32} { return $found }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list $bterm port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [master_of $inst]
        set pin [[$iterm getMTerm] getName]
        if {[regexp $::scan_flop_masters $master]} {
            if {$pin eq "SI"} { lappend found [list $iterm flop $inst] }
        } elseif {[regexp $::latch_masters $master]} {
            if {$pin eq "D"} { lappend found [list $iterm latch $inst] }
        } elseif {[regexp $::buffer_masters $master]} {
            foreach next [chain_next [output_net $inst] [expr {$depth + 1}]] {
                lappend found [list $iterm {*}[lrange $next 1 end]]
            }
        } elseif {[string match BLOCK* [[$inst getMaster] getType]] && [string match scan_in* $pin]} {
            lappend found [list $iterm block $inst]
        }
    }
    return $found
}

proc chain_successor {net} {
    set next [chain_next $net]
    if {[llength $next] != 1} { error "the chain forks or breaks at [$net getName]" }
    return [lindex $next 0]
}

# Net of the last chain element in front of an output port, and that net's pin on the way to the port
proc chain_end {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set net [$bterm getNet]
    set load $bterm
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "nothing drives $port" }
        if {![regexp $::buffer_masters [master_of $driver]]} { return [list $net $load $driver] }
        set load [input_iterm $driver]
        set net [$load getNet]
    }
}

# Lane partitions from west to east
proc lanes_by_x {block} {
    set lanes {}
    foreach inst [$block getInsts] {
        if {[master_of $inst] eq "tpf_lane"} { lappend lanes [list [lindex [$inst getLocation] 0] $inst] }
    }
    if {[llength $lanes] == 0} { error "no tpf_lane partitions" }
    lmap entry [lsort -integer -index 0 $lanes] { lindex $entry 1 }
}

proc move_by {inst dx} {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] $y
    $inst setPlacementStatus $status
}

# LVT cells, the design's main flavour, taken to their SLVT twins where the kit has one
proc swap_to_slvt {block} {
    set swapped 0
    foreach inst [$block getInsts] {
        set master [master_of $inst]
        if {[[$inst getMaster] getType] ne "CORE" || ![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin]} continue
        set slvt [[ord::get_db] findMaster $twin]
        if {$slvt eq "NULL"} continue
        $inst swapMaster $slvt
        incr swapped
    }
    if {$swapped == 0} { error "no LVT cell has an SLVT twin" }
    return $swapped
}

# Flops whose output reaches the D pin of another flop through buffers and inverters alone, as a synchronizer's
# first stage does
proc feeds_a_flop {inst} {
    set queue [list [output_net $inst]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[regexp $::scan_flop_masters [master_of $load]] && [[$iterm getMTerm] getName] eq "D"} { return 1 }
            if {[regexp $::buffer_masters [master_of $load]]} { lappend queue [output_net $load] }
        }
    }
    return 0
}

proc write_case {name note} {
    global out
    write_def $out/$name.def
    puts "case $name: $note"
}

read_lef $lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram7_256x256} { read_lef $lef/$macro.lef }
read_lef $::env(LANE_LEF)

switch $::env(CASE) {
    floorplan_lane_list_sram_turned {
        set block [load $::env(LANE_DEF)]
        set core [$block getCoreArea]
        set middle [expr {([$core xMin] + [$core xMax]) / 2}]
        set east ""
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[master_of $inst] eq "fakeram_256x128" && ([$box xMin] + [$box xMax]) / 2 > $middle} { set east $inst }
        }
        if {$east eq ""} { error "no list SRAM in the east half" }
        # Turned on its own footprint, so that only its pin edge changes
        set x0 [[$east getBBox] xMin]
        set status [$east getPlacementStatus]
        $east setPlacementStatus PLACED
        $east setOrient MY
        move_by $east [expr {$x0 - [[$east getBBox] xMin]}]
        $east setPlacementStatus $status
        write_case floorplan_lane_list_sram_turned "[plain_name $east] turned MY, its pins against the east edge"
    }

    scan_lane_ends_on_synchronizer {
        set block [load $::env(LANE_DEF)]
        lassign [chain_end $block "scan_out\[2\]"] last_net port_load last_flop

        # A synchronizer's first stage, on another chain: named as the check knows it, and feeding its second stage
        set candidates {}
        foreach inst [$block getInsts] {
            if {[regexp $targets::sync_first_stage [plain_name $inst]] && [regexp $scan_flop_masters [master_of $inst]]
                && $inst ne $last_flop && [feeds_a_flop $inst]} {
                lappend candidates [list [plain_name $inst] $inst]
            }
        }
        set first_stage [lindex [lsort -dictionary -index 0 $candidates] 0 1]
        if {$first_stage eq ""} { error "no scanned synchronizer first stage" }

        # Take it out of its chain
        set before [[$first_stage findITerm SI] getNet]
        set after [output_net $first_stage]
        lassign [chain_successor $after] successor_load
        reconnect $successor_load $before

        # Put it last on chain 2
        reconnect [$first_stage findITerm SI] $last_net
        reconnect $port_load $after
        write_case scan_lane_ends_on_synchronizer "chain 2 ends on [plain_name $first_stage]"
    }

    slvt_lane_mostly_slvt {
        set block [load $::env(LANE_DEF)]
        write_case slvt_lane_mostly_slvt "[swap_to_slvt $block] cells swapped to SLVT"
    }

    floorplan_top_wide_channel {
        set block [load $::env(TOP_DEF)]
        set east [lindex [lanes_by_x $block] end]
        move_by $east [expr {8 * [$block getDbUnitsPerMicron]}]
        write_case floorplan_top_wide_channel "[plain_name $east] moved 8 um east, widening its channel by as much"
    }

    scan_top_no_lockup_latch {
        set block [load $::env(TOP_DEF)]

        # First lockup latch along the top's own chains
        set latch ""
        foreach k {32 33 34 35} {
            set bterm [$block findBTerm "scan_in\[$k\]"]
            if {$bterm eq "NULL"} { error "no port scan_in\[$k\]" }
            set net [$bterm getNet]
            while {$latch eq ""} {
                lassign [chain_successor $net] load kind item
                if {$kind eq "latch"} {
                    set latch $item
                    set chain $k
                } elseif {$kind eq "flop"} {
                    set net [output_net $item]
                } else {
                    break
                }
            }
            if {$latch ne ""} break
        }
        if {$latch eq ""} { error "no lockup latch on the top's chains" }

        # Bypass it
        set into [[$latch findITerm D] getNet]
        lassign [chain_successor [output_net $latch]] successor_load
        reconnect $successor_load $into
        [$latch findITerm D] disconnect
        write_case scan_top_no_lockup_latch "chain $chain bypasses its lockup latch [plain_name $latch]"
    }

    slvt_top_mostly_slvt {
        set block [load $::env(TOP_DEF)]
        write_case slvt_top_mostly_slvt "[swap_to_slvt $block] cells swapped to SLVT"
    }

    clocks_late_lane7 {
        set block [load $::env(TOP_CTS_DEF)]
        set lane [lindex [lanes_by_x $block] end]
        set pin [$lane findITerm core_clk]
        set net [$pin getNet]
        if {$net eq "NULL"} { error "[plain_name $lane]/core_clk is not connected" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "nothing drives [plain_name $lane]/core_clk" }
        # Without a tree the pin shares one net with every sink, and no lane can be made late against the others
        if {[llength [$net getITerms]] > 16} { error "the top has no clock tree at [plain_name $lane]/core_clk" }

        # Eight small buffers between that cell and the lane's pin alone, in the strip under the pin
        set flavour L
        regexp {_([A-Z]+)$} [master_of $driver] -> flavour
        set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]
        set x [[$pin getBBox] xMin]
        set y [expr {[[$lane getBBox] yMin] - 4 * [$block getDbUnitsPerMicron]}]
        for {set i 0} {$i < 8} {incr i} {
            set buffer [odb::dbInst_create $block $master lane_clock_delay$i]
            $buffer setLocation [expr {$x - 1000 * $i}] $y
            $buffer setPlacementStatus PLACED
            set next [odb::dbNet_create $block lane_clock_delay_net$i]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $next
            set net $next
        }
        reconnect $pin $net
        write_case clocks_late_lane7 "eight BUFx2 between [plain_name $driver] and [plain_name $lane]/core_clk"
    }

    routing_lane_wire_on_m7 {
        set block [load $::env(LANE_ROUTED_DEF)]
        set net [[$block findBTerm "scan_out\[0\]"] getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "scan_out\[0\] is not routed" }
        set name [string map {\\ {}} [$net getName]]
        write_def $out/routing_lane_wire_on_m7.def

        # The first routed segment of that net moves to M7, above the lane's signal layers
        set channel [open $out/routing_lane_wire_on_m7.def]
        set text [read $channel]
        close $channel
        set start [string first "\n    - $name " $text [string first "\nNETS " $text]]
        set routed [string first "+ ROUTED M" $text $start]
        set next [string first "\n    - " $text [expr {$start + 1}]]
        if {$start < 0 || $routed < 0 || $routed > $next} { error "no routed wire of $name in the DEF" }
        regexp -start $routed {\+ ROUTED (M[0-9]+) } $text -> layer
        set text [string replace $text $routed [expr {$routed + 9 + [string length $layer]}] "+ ROUTED M7 "]
        set channel [open $out/routing_lane_wire_on_m7.def w]
        puts -nonewline $channel $text
        close $channel
        puts "case routing_lane_wire_on_m7: the first $layer segment of $name moved to M7"
    }

    default { error "no case $::env(CASE)" }
}
