# Parasitics of a placed level, estimated from its placement, for the clock check before routing
source [file join [file dirname [info script]] check_common.tcl]
check_begin [required_env PARASITICS_NAME]

proc run_estimate {} {
    set def [required_file PARASITICS_DEF]
    set spef [required_env PARASITICS_SPEF]
    set netlist [required_env PARASITICS_NETLIST]
    set platform [platform_folder]
    set extra_lefs {}
    if {[info exists ::env(LANE_LEF)] && $::env(LANE_LEF) ne ""} { set extra_lefs [list $::env(LANE_LEF)] }
    set block [read_layout PARASITICS_DEF $extra_lefs]

    # Slow corner only: the wire estimate does not depend on the corner's cells.
    set lib $platform/lib/NLDM
    foreach flavour {RVT LVT SLVT} {
        foreach file [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                          OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
                          SEQ_${flavour}_SS_nldm_220123.lib] {
            read_liberty $lib/asap7sc7p5t_$file
        }
    }
    foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram7_256x256} { read_liberty $lib/$macro.lib }

    # Clocks mark the clock nets, which the estimate gives the clock wire
    set sdc [required_file PARASITICS_SDC]
    set ::clock_tree_built 1
    if {[catch {uplevel #0 [list source $sdc]} message]} { check_abort "cannot read $sdc: $message" }
    set_propagated_clock [all_clocks]

    uplevel #0 [list source $platform/setRC.tcl]
    # The flow's own wire is far more resistive than the wide upper-layer rule of the top's trunk, so the top names
    # the trunk's layer. The estimate then takes that layer for every net, because it does not tell clock nets
    # from others before a tree is built. The clock check reads only the clock nets and the short link nets of
    # the top, whose delay this hardly moves.
    if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
        set_wire_rc -layer $::env(CLOCK_WIRE_LAYER)
        puts "wires estimated on $::env(CLOCK_WIRE_LAYER)"
    }
    file mkdir [file dirname $spef]
    estimate_parasitics -placement -spef_file $spef
    if {![file exists $spef]} { check_abort "no SPEF written to $spef" }
    write_verilog $netlist
    puts "parasitics of [$block getName] estimated from placement: $spef"
}

check_run run_estimate
