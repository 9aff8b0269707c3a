# Settings that a stage's database does not carry: barred cells, and the exceptions on the scan lockup latches,
# which the floorplan's copy of the constraints predates
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(LOCKUP_SDC)]} { source $::env(LOCKUP_SDC) }

# Repair settings that only the layout tool takes, for levels that have them
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
    source $::env(REPAIR_SETTINGS_TCL)
}
