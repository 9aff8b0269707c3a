# First placement, then the top's own four scan chains on scan_in[35:32] and scan_out[35:32]

# The pins are placed with the floorplan, so the flow has placed nothing yet at this point.
global_placement -density [place_density_with_lb_addon]

# The ring root's flops head the last chain, behind a lockup latch into core_clk
set scan_chain_count 4
set scan_port_offset 32
set scan_main_clock core_clk
set scan_lead_clocks {ring_clk}
source $::env(FLOW_COMMON)/scan_stitch.tcl
