# Repeated lines from the west ports to every lane

source $::env(FLOW_COMMON)/stage_setup.tcl
source $::env(TOP_FLOW_DIR)/place_util.tcl

# Each signal that all lanes take from one port runs along the strip with one buffer under each lane's pin, so
# that no repair strings a chain of small buffers across the die. scan_clk is among them because it is constant
# in the functional constraints, so the tree builder never sees it, and ring_clk so that every lane's ring root
# sits behind the same buffer. Each lane's ring_clk then comes one stage after its west neighbour's, and the
# ring hop between them gets its hold from delay cells.
set lines {
    scan_clk   BUFx8_ASAP7_75t_L
    scan_en    BUFx8_ASAP7_75t_L
    scan_mode  BUFx4_ASAP7_75t_L
    core_rst_n BUFx8_ASAP7_75t_L
    ring_rst_n BUFx4_ASAP7_75t_L
    ring_clk   BUFx8_ASAP7_75t_L
}
set lanes [lanes_in_order]
set offset 8.0
set line_buffers {}
foreach {pin cell} $lines {
    set next {}
    for {set index 7} {$index >= 0} {incr index -1} {
        set lane [lindex $lanes $index]
        set iterm [$lane findITerm $pin]
        lassign [pin_centre $iterm] x y

        # Under a pin on the lane's south edge, or in the channel beside one on its west edge
        if {$y > [[$lane getBBox] yMin] / $dbu + 1.0} {
            set x [expr {$x - 6.0}]
        } else {
            set y [expr {$y - $offset}]
        }
        set inst [buffer ${pin}_line_$index [concat [list [sta::db_to_sta_pin $iterm]] $next] $x $y $cell]
        set next [list [input_of $inst]]
        lappend line_buffers [$inst getName]
    }
    set offset [expr {$offset + 1.08}]
}
set_dont_touch [get_cells $line_buffers]
puts "lane lines: [llength $line_buffers] buffers"
