# Lane power grid: M1 and M2 rails, M5 and M6 straps; the M6 straps are the lane's supply pins

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $::env(LANE_M5_STRAP_WIDTH) -spacing $::env(LANE_M5_STRAP_SPACING) \
    -pitch $::env(LANE_M5_STRAP_PITCH) -offset $::env(LANE_M5_STRAP_START)
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(LANE_STRAP_PITCH) -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# SRAMs: their M4 supply bars join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid sram -layers {M4 M5}
