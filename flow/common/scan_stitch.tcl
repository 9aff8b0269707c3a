# Scan chains stitched by location, after a first global placement
#
# The caller sets scan_chain_count, scan_main_clock (the clock root that fills every chain) and scan_lead_clocks
# (roots that head the last chain, in order). Each chain is balanced in length. A chain that passes from one root to
# another gets a lockup latch, clocked by the root it leaves. Falling-edge flops close their root's segment, where
# each is a half stage between rising ones and no bit is lost, so that no chain starts on one: scan_in would
# then have half a scan_clk period, less than its 4.5 ns budget leaves. Chains run scan_in[k] to scan_out[k], or from bit scan_port_offset on
# where the caller sets it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
if {![info exists scan_port_offset]} { set scan_port_offset 0 }

proc location {name} {
    lassign [[[ord::get_db_block] findInst $name] getLocation] x y
    return [list $x $y]
}

# Serpentine order over vertical bands of the given width in um, rising in even bands and falling in odd ones
proc serpentine {names band_width} {
    set step [expr {$band_width * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach name $names {
        lassign [location $name] x y
        set band [expr {int($x / $step)}]
        lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] $name]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Scan flops of one clock, falling-edge and rising-edge ones apart
proc flops_of {clock} {
    set falling {}
    set rising {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match SDFL* $master]} { lappend falling $name } elseif {[string match SDFH* $master]} { lappend rising $name }
    }
    return [list $falling $rising]
}

proc is_first_sync_stage {name} { regexp {(^|/)stage1(\\?\[|_|\$|$)} [file tail $name] }

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan port $name is missing" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

# Segments by root
set segments {}
set total 0
foreach clock [concat $scan_lead_clocks [list $scan_main_clock]] {
    lassign [flops_of $clock] falling rising
    dict set segments $clock [concat [serpentine $rising 10.0] [serpentine $falling 10.0]]
    incr total [llength [dict get $segments $clock]]
}
set scanned 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scanned }
}
if {$scanned != $total} { error "scan stitch: $scanned scan flops, but $total of them have a known clock root" }

# The main root in stripes from west to east, one a chain; the last chain takes the lead roots first
set length [expr {($total + $scan_chain_count - 1) / $scan_chain_count}]
set main [dict get $segments $scan_main_clock]
set keyed [lmap name $main { list [lindex [location $name] 0] $name }]
set main [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
set chains {}
set start 0
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set chain {}
    if {$k == $scan_chain_count - 1} {
        foreach clock $scan_lead_clocks {
            foreach name [dict get $segments $clock] { lappend chain [list $clock $name] }
        }
        set stripe [lrange $main $start end]
    } else {
        set stripe [lrange $main $start [expr {$start + $length - 1}]]
        incr start $length
    }
    foreach name [serpentine $stripe 10.0] { lappend chain [list $scan_main_clock $name] }

    # No chain ends on a synchronizer's first stage
    set last [expr {[llength $chain] - 1}]
    set swap $last
    while {$swap > 0 && [is_first_sync_stage [lindex $chain $swap 1]]} { incr swap -1 }
    if {$swap != $last} {
        set item [lindex $chain $swap]
        lset chain $swap [lindex $chain $last]
        lset chain $last $item
    }
    lappend chains $chain
}

# Stitch
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set port_bit [expr {$k + $scan_port_offset}]
    set previous [port_net "scan_in\[$port_bit\]"]
    set previous_clock ""
    set previous_inst ""
    foreach item [lindex $chains $k] {
        lassign $item clock name
        set inst [$block findInst $name]
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${k}_$lockups"]
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [output_net $latch Q]
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            incr lockups
        }
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        set previous_clock $clock
        set previous_inst $inst
    }

    # The scan output loses its tie cell and takes the last flop
    set port [$block findBTerm "scan_out\[$port_bit\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        foreach term [$old getITerms] {
            set driver [$term getInst]
            if {[$term isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    $port connect $previous
    puts "scan chain $port_bit: [llength [lindex $chains $k]] flops, from [lindex $chains $k 0 1] to [lindex $chains $k end 1]"
}
puts "scan stitch: $total flops in $scan_chain_count chains, $lockups lockup latches"
