# Timing view of a routed level at one corner, and its abstract
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(DB)

# Port delays count from the registers' mean clock arrival, as in the flow after the tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# The top adds its own latency up to the lane's pins
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
