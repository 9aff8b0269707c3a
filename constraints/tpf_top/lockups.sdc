# Scan lockup latches of the top
# A chain that passes from one clock root to another, such as from the ring root's registers in ring_clk to the
# relays in core_clk, does so through a lockup latch. In functional mode scan_en holds the scan inputs dead, but
# the timer still sees the latch's path into the next root as a crossing, so it is bounded to one core period
# like the others and its hold is not checked. Shift times these paths in full. The latches exist only once the
# chains are stitched.
set lockup_outputs [get_pins -quiet {scan_lockup_*/Q}]
if {[llength $lockup_outputs]} {
    set_max_delay 680 -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
}
