# First placement, then the lane's four scan chains
# The pins are placed with the floorplan, so the flow has placed nothing yet at this point.
global_placement -density [place_density_with_lb_addon]

set scan_chain_count 4
set scan_main_clock core_clk
set scan_lead_clocks {rx_clk ring_clk}
source $::env(FLOW_COMMON)/scan_stitch.tcl
