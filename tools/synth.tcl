# Synthesis of one level with gatesyn, from the flow's variables (vars.sh of the level)
# gatesyn tools/synth.tcl OUT_DIR THREADS
lassign $argv out_dir threads
file mkdir $out_dir
set top $::env(DESIGN_NAME)

# Libraries, macros last
foreach lib $::env(LIB_FILES) {
    if {$lib ni $::env(ADDITIONAL_LIBS)} { read_liberty $lib }
}
read_liberty {*}$::env(ADDITIONAL_LIBS)
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT) -per_port
set_port_buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
set_thread_count $threads

# Registers keep their names and polarity, so that sign-off's checks and the equivalence proof pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources and kept wrappers
read_rtl -top $top {*}$::env(VERILOG_FILES)
set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP_MODULES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# A level may ask for more rounds of optimization (SYNTH_EFFORT, from tools/flow.mk)
set effort_args {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort_args [list -effort $::env(SYNTH_EFFORT)]
}
synthesize {*}$effort_args -stages $out_dir/stages
write_netlist $out_dir/$top.v

# Reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_cell_usage -flat > $out_dir/cells_flat.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/checks.rpt
report_memories > $out_dir/memories.rpt
