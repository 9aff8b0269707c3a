# Arrival of core_clk at each cell of the top's trunk and H-tree, and the range and mean of its arrival at the top's
# own registers, flat, at one corner and without derates
#   sta -no_init -exit scripts/htree_arrivals.tcl
# HTREE_CORNER (SS or FF), HTREE_TOP_NETLIST, HTREE_TOP_SPEF, HTREE_LANE_NETLIST and HTREE_LANE_SPEF name the
# inputs; FLOW_HOME the flow with its ASAP7 platform. The top's parasitics may be the flow's or sign-off's.
foreach name {HTREE_CORNER HTREE_TOP_NETLIST HTREE_TOP_SPEF HTREE_LANE_NETLIST HTREE_LANE_SPEF FLOW_HOME} {
    if {![info exists ::env($name)]} { puts "HTREE FAIL: $name is not set"; exit 1 }
}
set corner $::env(HTREE_CORNER)
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach file [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                      OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                      SEQ_${flavour}_${corner}_nldm_220123.lib] {
        read_liberty $lib/asap7sc7p5t_$file
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram7_256x256} { read_liberty $lib/$macro.lib }
read_verilog $::env(HTREE_LANE_NETLIST)
read_verilog $::env(HTREE_TOP_NETLIST)
link_design tpf_top
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints tpf_top func.sdc]
read_spef $::env(HTREE_TOP_SPEF)
foreach lane {0 1 2 3 4 5 6 7} { read_spef -path u_lane$lane $::env(HTREE_LANE_SPEF) }
set_propagated_clock [all_clocks]
unset_timing_derate

proc arrival {pin} {
    set time [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} { puts "HTREE FAIL: no arrival at $pin"; exit 1 }
    return $time
}
set cells [lsort -dictionary [lmap cell [get_cells {clk_trunk_* clk_h0_* clk_arm_* clk_h1_* clk_h2_* clk_gate_tap_*}] {
    get_full_name $cell
}]]
if {![llength $cells]} { puts "HTREE FAIL: no trunk or H-tree cells"; exit 1 }
puts [format "%-22s %-22s %9s %9s  %s" cell master "A (ps)" "Y (ps)" "loads of Y"]
foreach cell $cells {
    set loads [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins $cell/Y]] -filter "direction == input"] {
        get_full_name $pin
    }]
    puts [format "%-22s %-22s %9.1f %9.1f  %s" $cell [get_property [get_cells $cell] ref_name] [arrival $cell/A] \
              [arrival $cell/Y] [join $loads { }]]
}

# core_clk's arrival at the clock pins of the top's own rising-edge registers (every one outside the lanes)
set times {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    if {[string match u_lane* [get_full_name $pin]]} continue
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        puts "HTREE FAIL: no arrival at [get_full_name $pin]"
        exit 1
    }
    lappend times $time
}
if {![llength $times]} { puts "HTREE FAIL: no register of the top's own sees core_clk"; exit 1 }
puts [format "top registers on core_clk: %d, from %.1f to %.1f ps, mean %.1f ps" [llength $times] \
          [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
          [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
