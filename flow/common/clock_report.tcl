# Clock figures of a level with a built tree: insertion and skew of each clock without derates, and the
# data-to-clock skew of the link capture flops
set_timing_derate -early 1.0
set_timing_derate -late 1.0

puts "== clock insertion and skew, no derates"
foreach clock [all_clocks] {
    report_clock_latency -clock $clock -digits 1
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Capture flops of the link: the data inputs that the rx_ pins reach, with the worst path to each
puts "== link capture, data-to-clock skew"
# The top has no capture flops of its own: its links end in the lanes' abstracts
set link [get_ports -quiet {rx_data[*] rx_valid}]
set lowest inf
set highest -inf
foreach kind {max min} {
    if {![llength $link]} break
    set offsets {}
    foreach end [find_timing_paths -from $link -path_delay $kind -group_path_count 1000 -endpoint_path_count 1] {
        set start [[$end path] start_path]
        set data [expr {[$end data_arrival_time] - [$start arrival]}]
        set clock [$end target_clk_delay]
        lappend offsets [expr {$clock - $data}]
        puts [format "%s %-45s data %6.1f clock %6.1f clock-data %6.1f slack %6.1f" $kind \
            [get_full_name [$end pin]] [sta::time_sta_ui $data] [sta::time_sta_ui $clock] \
            [sta::time_sta_ui [expr {$clock - $data}]] [sta::time_sta_ui [$end slack]]]
    }
    if {[llength $offsets]} {
        puts [format "capture %s paths: %d flops, clock less data from %.1f to %.1f, skew %.1f" $kind \
            [llength $offsets] [sta::time_sta_ui [tcl::mathfunc::min {*}$offsets]] \
            [sta::time_sta_ui [tcl::mathfunc::max {*}$offsets]] \
            [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]]]
    }
}
