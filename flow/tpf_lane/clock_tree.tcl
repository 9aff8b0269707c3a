# Before the tree: settings of the stage, clock wire estimate, SRAM clock pins off the net, clock gates
source $::env(FLOW_COMMON)/stage_setup.tcl

# The tree is routed on M4 to M6, and M5 is the layer that the estimate follows
set_wire_rc -clock -layer M5

# SRAM clock pins
# They come back on the nearest leaf of the register tree after the build (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} { error "SRAM [$inst getName] is not clocked from a port" }
    lappend ::sram_clock_pins [list [$inst getName] [[lindex [$net getBTerms] 0] getName]]
    $pin disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# Clock gates
# Each gate drives its register group in the strongest gate of the kit, so that the gated branches need no buffer
# behind the gate. Those branches otherwise set the insertion delay of the whole tree.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "clock tree: $gates clock gates on [$gate_master getName]"
