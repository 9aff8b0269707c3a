# ECO on the top: held buffers ahead of the heads of the top's own scan chains
# Each passes eight held buffers on its way to the SI pin at the head of its chain. In shift the head is clocked
# through the core_clk trunk, about 600 ps after the scan_clk pin, while scan_in counts from the mean arrival with
# a minimum delay of 0, and the layout constraints, which time func, never repair that hold. A BUFx2 adds about
# 9.5 ps at FF; with four, sign-off read -16.9 ps of hold at FF on scan_in[32] (run top-r10), so eight leave
# about 20 ps. The 4.5 ns input budget leaves room for the chain.
set held_buffers 8
set scan_delays {}
foreach bit {32 33 34 35} {
    set port [$block findBTerm "scan_in\[$bit\]"]
    set loads [lmap term [[$port getNet] getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $loads] != 1} { error "scan_in\[$bit\] has [llength $loads] loads, not the head of its chain alone" }
    set head [lindex $loads 0]
    # A second ECO pass finds the chain already in place
    if {[string match scan_delay* [[$head getInst] getName]]} continue
    set box [$head getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set stage 0} {$stage < $held_buffers} {incr stage} {
        lappend scan_delays [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta::db_to_sta_pin $head] \
            -location [list $x $y] -buffer_name scan_delay -net_name scan_delay]
    }
}
if {[llength $scan_delays]} {
    set_dont_touch $scan_delays
}
puts "scan inputs: [llength $scan_delays] held buffers on scan_in\[35:32\]"

# Held buffers at the lanes' scan inputs
# The top's scan_in[31:0] pass straight to the lanes' scan_in pins. The ECO times func alone, so their hold in
# shift is never repaired, and it moves with the tree: sign-off read +8.1 ps at FF in top-r33 and +1.5 ps in
# top-r36 on scan_in[0]. Two BUFx2 at each lane pin add about 19 ps at FF against more than 4 ns of setup.
set dbu [$block getDbUnitsPerMicron]
set lane_delays {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tpf_lane"} continue
    foreach term [$inst getITerms] {
        if {![string match {scan_in*} [[$term getMTerm] getName]]} continue
        set driver [[$term getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match scan_delay* [[$driver getInst] getName]]} continue
        if {$driver eq "NULL"} { error "[$inst getName]/[[$term getMTerm] getName] has no driver" }
        lassign [lmap value [[$driver getInst] getLocation] { expr {$value / double($dbu)} }] x y
        for {set stage 0} {$stage < 2} {incr stage} {
            lappend lane_delays [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta::db_to_sta_pin $term] \
                -location [list $x $y] -buffer_name scan_delay -net_name scan_delay]
        }
    }
}
if {[llength $lane_delays]} {
    set_dont_touch $lane_delays
}
puts "scan inputs: [llength $lane_delays] held buffers at the lanes' scan_in pins"
