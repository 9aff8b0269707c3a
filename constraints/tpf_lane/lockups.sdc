# Scan lockup latches of the lane
# A chain that passes from one clock root to another does so through a lockup latch. In functional mode scan_en
# holds the scan inputs dead, but the timer still sees the latch's path into the next root as a crossing, so it
# is bounded like the others. The latches exist only once the chains are stitched.
set lockup_outputs [get_pins -quiet {scan_lockup_*/Q}]
if {[llength $lockup_outputs]} {
    set_max_delay 680 -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
}
