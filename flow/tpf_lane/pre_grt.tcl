# Before global route: the stage settings and the held link chains
source $::env(FLOW_COMMON)/stage_setup.tcl
source [file join [file dirname [info script]] link_hold.tcl]
