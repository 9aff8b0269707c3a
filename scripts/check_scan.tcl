# Scan chain check of a placed lane or top
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] floorplan_targets.tcl]

set level [required_env CHECK_LEVEL]
if {[lsearch -exact {lane top} $level] < 0} { check_abort "CHECK_LEVEL must be lane or top" }
check_begin scan_$level

proc master_matches {inst pattern} {
    regexp $pattern [[$inst getMaster] getName]
}

proc signal_iterms {inst} {
    lmap iterm [$inst getITerms] {
        if {[is_supply_iterm $iterm]} continue
        set iterm
    }
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Clock root of a register: the port or cell output above its buffers, inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return unclocked }
    set first [$net getName]
    if {![dict exists $::roots $first]} { dict set ::roots $first [trace_root $net] }
    return [dict get $::roots $first]
}

proc trace_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return unclocked }
        set driver [driver_of $net]
        if {$driver eq ""} { return "undriven [$net getName]" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set cell [$driver getInst]
        if {[master_matches $cell $targets::clock_gate_masters]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[master_matches $cell $targets::buffer_masters]} {
            set inputs [lmap iterm [signal_iterms $cell] {
                if {![$iterm isInputSignal]} continue
                set iterm
            }]
            set net [[lindex $inputs 0] getNet]
        } else {
            return "[plain_name [$cell getName]]/[[$driver getMTerm] getName]"
        }
    }
    return "too deep"
}

# Next chain elements after a net: scan inputs, scan outputs and lockup latches, through buffers and inverters
proc chain_successors {net} {
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[master_matches $inst $targets::scan_flop_masters]} {
                if {$pin eq "SI"} { lappend found [list flop $inst] }
            } elseif {[master_matches $inst $targets::lockup_latch_masters]} {
                if {$pin eq "D"} { lappend found [list latch $inst] }
            } elseif {[master_matches $inst $targets::buffer_masters]} {
                foreach other [signal_iterms $inst] {
                    if {[$other isOutputSignal]} { lappend queue [$other getNet] }
                }
            } elseif {[is_block $inst] && [string match scan_in* $pin]} {
                lappend found [list block "[plain_name [$inst getName]]/$pin"]
            }
        }
    }
    return $found
}

proc output_net {inst} {
    foreach iterm [signal_iterms $inst] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Each lane's four chains run from the top's scan_in[4N+k] to its scan_out[4N+k]
proc check_lane_chains {block} {
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $targets::lane_master} { lappend lanes $inst }
    }
    set wrong {}
    set joined 0
    foreach lane $lanes {
        if {![regexp {([0-9]+)$} [plain_name [$lane getName]] -> number]} continue
        foreach k $targets::lane_chains {
            set port [expr {4 * $number + $k}]
            set input [$block findBTerm "scan_in\[$port\]"]
            set reached [expr {$input eq "NULL" ? {} : [chain_successors [$input getNet]]}]
            if {$reached ne [list [list block "[plain_name [$lane getName]]/scan_in\[$k\]"]]} {
                lappend wrong "scan_in\[$port\] does not reach [plain_name [$lane getName]]/scan_in\[$k\]"
            }
            set output [$lane findITerm "scan_out\[$k\]"]
            set reached [expr {$output eq "NULL" ? {} : [chain_successors [$output getNet]]}]
            if {$reached ne [list [list port "scan_out\[$port\]"]]} {
                lappend wrong "[plain_name [$lane getName]]/scan_out\[$k\] does not reach scan_out\[$port\]"
            }
            incr joined
        }
    }
    table_head "Lane chains"
    table_row "lane chains" $joined [expr {4 * $targets::lane_count}] \
        [expr {$joined == 4 * $targets::lane_count && [llength $wrong] == 0 ? "ok" : "FAIL"}]
    if {$joined != 4 * $targets::lane_count} { check_fail "$joined lane chains, [expr {4 * $targets::lane_count}] expected" }
    foreach item [lrange $wrong 0 3] { check_fail $item }
}

# scan_en reaches the select of every scan flop and the test enable of every clock gate through a buffer tree
proc check_scan_enable {block scan_flops} {
    table_head "scan_en tree"
    set port [$block findBTerm scan_en]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        table_row "scan_en port" none "" FAIL
        check_fail "no scan_en port or net"
        return
    }
    set flop_pins 0
    set gate_pins 0
    set gates 0
    set direct 0
    set inverted_pins 0
    set other_loads 0
    set largest 0
    set depth 0
    foreach inst [$block getInsts] {
        if {[master_matches $inst $targets::clock_gate_masters]} { incr gates }
    }
    set queue [list [list [$port getNet] 0 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level inverted
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set depth [expr {max($depth, $level)}]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[master_matches $inst $targets::buffer_masters]} {
                set flip [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
                lappend queue [list [output_net $inst] [expr {$level + 1}] [expr {$inverted ^ $flip}]]
                continue
            }
            if {$pin eq "SE" && [dict exists $scan_flops $inst]} {
                incr flop_pins
            } elseif {$pin eq "SE" && [master_matches $inst $targets::clock_gate_masters]} {
                incr gate_pins
            } else {
                incr other_loads
                continue
            }
            if {$level == 0} { incr direct }
            if {$inverted} { incr inverted_pins }
        }
        set largest [expr {max($largest, $loads)}]
    }
    set flops [dict size $scan_flops]
    table_row "scan flop selects on scan_en" $flop_pins $flops [expr {$flop_pins == $flops ? "ok" : "FAIL"}]
    table_row "clock gate test enables on scan_en" $gate_pins $gates [expr {$gate_pins == $gates ? "ok" : "FAIL"}]
    table_row "enables on the port's own net" $direct 0 [expr {$direct ? "FAIL" : "ok"}]
    table_row "enables behind an odd number of inverters" $inverted_pins 0 [expr {$inverted_pins ? "FAIL" : "ok"}]
    table_row "buffer levels" $depth "" ""
    table_row "largest fanout in the tree" $largest "" ""
    table_row "other loads" $other_loads "" ""
    if {$flop_pins != $flops} { check_fail "[expr {$flops - $flop_pins}] scan flop selects are not on the scan_en tree" }
    if {$gate_pins != $gates} { check_fail "scan_en reaches the test enable of $gate_pins of $gates clock gates" }
    if {$direct} { check_fail "scan_en drives $direct enables without a buffer tree" }
    if {$inverted_pins} { check_fail "scan_en reaches $inverted_pins enables inverted" }
}

proc run_scan_check {} {
    global level
    set lane_lef {}
    if {$level eq "top"} { set lane_lef [list [required_env LANE_LEF]] }
    set block [read_layout SCAN_DEF $lane_lef]
    set ::roots {}
    set chains [expr {$level eq "lane" ? $targets::lane_chains : $targets::top_chains}]

    # Spare flops have their clock and scan input tied and their output free, so they stand outside every chain.
    # They are left out by name.
    set scan_flops {}
    set plain_flops {}
    set async_flops 0
    set spare_flops 0
    foreach inst [$block getInsts] {
        if {[string match spare_g*_dff_* [plain_name [$inst getName]]]} {
            incr spare_flops
        } elseif {[master_matches $inst $targets::scan_flop_masters]} {
            dict set scan_flops $inst 0
        } elseif {[master_matches $inst $targets::async_flop_masters]} {
            incr async_flops
        } elseif {[master_matches $inst $targets::register_masters]
                  && ![master_matches $inst $targets::lockup_latch_masters]} {
            lappend plain_flops [plain_name [$inst getName]]
        }
    }

    table_head "Scan chains"
    set all_roots {}
    foreach k $chains {
        set chain "chain $k"
        set input [$block findBTerm "scan_in\[$k\]"]
        set output_name "scan_out\[$k\]"
        if {$input eq "NULL" || [$block findBTerm $output_name] eq "NULL"} {
            check_fail "$chain has no scan_in\[$k\] or $output_name pin"
            table_row $chain "no pins" "" FAIL
            continue
        }
        set net [$input getNet]
        set length 0
        set latches 0
        set crossings 0
        set root ""
        set pending_latch 0
        set last ""
        set end ""
        while {1} {
            set next [chain_successors $net]
            if {[llength $next] != 1} {
                set where [expr {$last eq "" ? "scan_in\[$k\]" : [plain_name [$last getName]]}]
                set end [expr {[llength $next] ? "forks after $where" : "breaks after $where"}]
                break
            }
            lassign [lindex $next 0] kind item
            if {$kind eq "port"} {
                set end [expr {$item eq $output_name ? "" : "ends on $item"}]
                break
            }
            if {$kind eq "block"} {
                set end "runs into $item"
                break
            }
            if {$kind eq "latch"} {
                incr latches
                set pending_latch 1
                set net [output_net $item]
                continue
            }
            if {[dict get $scan_flops $item] > 0} {
                set end "meets [plain_name [$item getName]] twice"
                break
            }
            dict incr scan_flops $item
            incr length
            set flop_root [clock_root $item]
            dict set all_roots $flop_root 1
            if {$root ne "" && $flop_root ne $root} {
                incr crossings
                if {!$pending_latch} {
                    set where [plain_name [$item getName]]
                    check_fail "$chain crosses from $root to $flop_root at $where without a lockup latch"
                }
            }
            set root $flop_root
            set pending_latch 0
            set last $item
            set net [$item findITerm QN]
            set net [expr {$net eq "NULL" ? [output_net $item] : [$net getNet]}]
        }
        set last_name [expr {$last eq "" ? "-" : [plain_name [$last getName]]}]
        set verdict ok
        if {$end ne ""} {
            set verdict FAIL
            check_fail "$chain $end"
        }
        if {$length == 0} {
            set verdict FAIL
            check_fail "$chain holds no scan flop"
        }
        if {[regexp $targets::sync_first_stage $last_name]} {
            set verdict FAIL
            check_fail "$chain ends on the synchronizer first stage $last_name"
        }
        table_row $chain "$length flops" "$latches latches, $crossings crossings" $verdict
        puts "  last: $last_name"
    }

    if {$level eq "top"} { check_lane_chains $block }
    check_scan_enable $block $scan_flops

    set off 0
    set example ""
    dict for {inst count} $scan_flops {
        if {$count == 0} {
            incr off
            if {$example eq ""} { set example [plain_name [$inst getName]] }
        }
    }
    table_head "Scan flops"
    table_row "scan flops" [dict size $scan_flops] "" ""
    table_row "clock roots on chains" [dict size $all_roots] "" ""
    foreach root [lsort [dict keys $all_roots]] { puts "  root: $root" }
    table_row "scan flops on no chain" $off 0 [expr {$off ? "FAIL" : "ok"}]
    if {$off} { check_fail "$off scan flops on no chain (such as $example)" }
    table_row "flops with asynchronous pins" $async_flops "" "not scanned"
    table_row "spare flops (spare_g*_dff_*)" $spare_flops "" "left out"
    if {$spare_flops} { puts "  spare flops are unclocked, with their scan input tied, and on no chain" }
    table_row "plain flops" [llength $plain_flops] 0 [expr {[llength $plain_flops] ? "FAIL" : "ok"}]
    if {[llength $plain_flops]} { check_fail "[llength $plain_flops] plain flops (such as [lindex $plain_flops 0])" }
    if {[dict size $scan_flops] == 0} { check_fail "the layout holds no scan flops" }
}

check_run run_scan_check
