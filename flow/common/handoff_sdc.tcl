# Hand-off constraints of a routed level in one mode, as plain SDC
source [file join [file dirname [info script]] handoff_common.tcl]

# The constraints pick the reference register of the port delays from the clock arrivals, so they are resolved on
# the routed database with every corner and the final parasitics, as in the flow.
set design $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library [handoff_libraries $corner] { read_liberty -corner $corner $library }
}
read_db $::env(DB)
read_spef $::env(VIEW_SPEF)

# Port references
# With port_reference, the late budgets count from the register nearest the slow corner's mean clock arrival and
# the early ones from the fast corner's. Without it, at_mean_arrival takes one register for both corners.
set ::clock_tree_built 1
set references [file join [file dirname [info script]] port_reference.tcl]
if {[file exists $references]} {
    source $references
    set reference "late budgets from the slow corner's, early ones from the fast corner's"
} else {
    set reference "one register for both corners"
}
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEW_WORK)/${design}_${mode}_raw.sdc

# Resolved constraints
# The library of each driving cell and write_sdc's list of this session's libraries are taken out, so that the
# same file serves every corner.
set lines {}
set dropped 0
foreach line [split [handoff_read_text $::env(VIEW_WORK)/${design}_${mode}_raw.sdc] "\n"] {
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    if {[regsub {^(set_driving_cell) -library \S+ } $line {\1 } line]} { incr dropped }
    lappend lines $line
}
set header [list "# $design, mode $mode: the constraints of [file tail $::env(VIEW_MODE_SDC)] as resolved on the routed database" \
    "# (times in ps, loads in fF). Port delays count from the named register's clock pin, which stands nearest" \
    "# the block's mean clock arrival ($reference)."]
handoff_write_text $::env(VIEW_DIR)/${design}_$mode.sdc [join [concat $header $lines] "\n"]
puts "handoff: wrote ${design}_$mode.sdc, $dropped driving cells without their library"
