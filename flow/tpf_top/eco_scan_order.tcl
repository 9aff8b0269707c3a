# ECO on the top: no lockup latch behind a synchronizer's first stage

# The stitch keeps a first stage off the end of a chain, but not off the end of a root's segment, where a lockup
# latch takes its output on D. Sign-off's crossings check then counts the latch as a second load of the first
# stage (top-r16: u_ring_node.u_sync.stage1[1] ahead of scan_lockup_3_0). Such a first stage trades places in the
# chain with the flop ahead of it, so that it feeds that flop's SI and the latch takes the other flop's output.
proc first_sync_stage {inst} { regexp {(^|[./])stage1(_n)?(\\?\[[0-9]+\\?\])?(\$.*)?$} [$inst getName] }

proc scan_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

proc reconnect {term net} {
    set old [$term getNet]
    $term disconnect
    $term connect $net
    return $old
}

set reordered {}
foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]]} continue
    set latch_input [$latch findITerm D]
    set stage_output [scan_driver [$latch_input getNet]]
    if {$stage_output eq "" || ![first_sync_stage [$stage_output getInst]]} continue
    set stage [$stage_output getInst]

    # The flop ahead of the first stage in the chain drives its SI
    set stage_input [$stage findITerm SI]
    set ahead_output [scan_driver [$stage_input getNet]]
    if {$ahead_output eq "" || [string match scan_lockup_* [[$ahead_output getInst] getName]]} {
        error "scan order: [$stage getName] has no flop of its own root ahead of it"
    }
    set ahead [$ahead_output getInst]
    if {[first_sync_stage $ahead]} { error "scan order: [$ahead getName] ahead of [$stage getName] is a first stage too" }
    set ahead_input [$ahead findITerm SI]

    # before: previous > ahead > stage > latch; after: previous > stage > ahead > latch
    set previous_net [$ahead_input getNet]
    set stage_net [$stage_output getNet]
    set ahead_net [$ahead_output getNet]
    reconnect $stage_input $previous_net
    reconnect $ahead_input $stage_net
    reconnect $latch_input $ahead_net
    foreach net [list $previous_net $stage_net $ahead_net] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    lappend reordered "[$stage getName] before [$ahead getName] ahead of [$latch getName]"
}
foreach line $reordered { puts "scan order: $line" }
puts "scan order: [llength $reordered] first stages moved off a lockup latch"
