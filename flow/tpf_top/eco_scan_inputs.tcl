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

