# Port budgets in a session with both corners loaded
#
# Sign-off times one corner a session, and its port budgets count from the register nearest that corner's mean
# clock arrival. With both corners loaded, at_mean_arrival takes one register for both, and on the top that
# register lay 45 ps from the mean at SS or 33 ps at FF (top-r22), so the repair saw the port paths against other
# budgets than sign-off did. The constraints call this where it is defined: the late budgets then count from the
# slow corner's register and the early budgets from the fast corner's, each picked as a session of that corner
# alone picks it.
proc port_reference {clock corner} {
    set found [::clock_arrival::sinks $clock]
    if {![dict exists $found $corner]} {
        return [at_mean_arrival $clock]
    }
    set pins [dict get $found $corner]
    set mean [::clock_arrival::mean $pins]
    set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
    set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    puts [format "port reference of %s at the %s corner: %s, %.1f from the mean of %d registers" $clock $corner \
        [lindex $chosen 1] [lindex $chosen 0] [dict size $pins]]
    return [list -clock $clock -reference_pin [lindex $chosen 2]]
}
