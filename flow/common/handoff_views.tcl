# Hand-off timing model of a routed level at one corner, and its abstract
source [file join [file dirname [info script]] handoff_common.tcl]
source [file join [file dirname [info script]] handoff_lef.tcl]

# One corner a session: with several corners loaded, write_timing_model gives every model the slow corner's
# clock-to-output.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set view_folder $::env(VIEW_DIR)
foreach library [handoff_libraries $corner] { read_liberty $library }
read_db $::env(DB)

# The same final parasitics at every corner, because ASAP7 has one set of extraction rules
read_spef $::env(SPEF)

# Port delays count from the registers' mean clock arrival, as in the flow after the tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The chip adds its own latency up to the block's clock pins
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $view_folder/${design}_$corner.lib
puts "handoff: wrote ${design}_$corner.lib"

if {$::env(VIEW_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_WORK)/${design}_raw.lef
    handoff_fix_lef $::env(VIEW_WORK)/${design}_raw.lef $view_folder/$design.lef
    puts "handoff: wrote $design.lef"
}
