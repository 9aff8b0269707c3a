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
