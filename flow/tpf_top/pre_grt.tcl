# Before global routing: barred cells, and the trunk and H-tree held to M6 and M7

source $::env(FLOW_COMMON)/stage_setup.tcl

# The layer range of set_net_routing does not outlast the session, so the tree's nets are found again by their
# rule
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk_nets [$net getName]
    }
}
if {![llength $trunk_nets]} {
    error "no nets of the clock trunk"
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]

# scan_en's buffer tree
# In func scan_en is a constant, so the repair ahead of routing sees no slew on its tree and sizes the tree for
# area: in top-r35 it took a BUFx12f that drives 33 SE pins down to BUFx2, and sign-off read 333 ps of slew
# against 320 ps. The tree's buffers keep the sizes of the tree stage from here on.
set block [ord::get_db_block]
set scan_enable_cells 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        incr scan_enable_cells
        lappend nets [[$inst findITerm Y] getNet]
    }
}
puts "scan_en: $scan_enable_cells buffers held"
