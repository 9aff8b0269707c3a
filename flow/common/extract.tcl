# Parasitics of a routed stage, extracted from its DEF as sign-off extracts them

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(DEF)

# The technology LEF gives the cuts no resistance. Each takes the kit's figure for its via layer, in ohms, as the
# platform's own estimates use it.
set tech [ord::get_db_tech]
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
        [$tech findLayer $name] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
