# tpf_top, scan shift (times in ps, loads in fF)

# scan_clk reaches every flop through the clock muxes of both levels
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# ring_clk runs beside it, since the lanes' ring pins see it whatever the mode
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The muxes select scan_clk for core_clk, ring_clk and every rx_clk.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes its serial input.
set_case_analysis 1 [get_ports scan_en]
# The tester holds core_clk and the link clocks low while the chains shift.
set_case_analysis 0 [get_ports {core_clk lane*_rx_clk}]
# It holds every reset inactive.
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n lane*_rx_rst_n}]
# It holds the functional inputs low.
set_case_analysis 0 [get_ports {lane*_rx_data[*] lane*_rx_valid res_ready band_start band_index[*] ring_in_data[*] ring_in_frame}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM models are typical-only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 4500 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 4500 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

# Functional outputs
# They toggle while the chains shift, and the tester ignores them until capture. They are held to one scan_clk
# period instead of the functional budgets, which count from core_clk and ring_clk edges that shift does not have.
set_max_delay 10000 -to [get_ports {res_data[*] res_valid band_ready ring_out_data[*] ring_out_frame}]

# In shift the ring nodes of both levels run on scan_clk, so paths that the lanes' views and the top's ring
# mux give between ring_clk and scan_clk are not live. They are bounded to one period either way.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks scan_clk]
# Not live in shift, see above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks scan_clk]
# Not live in shift, see above.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks ring_clk]
# Not live in shift, see above.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks ring_clk]

# Held ring writes
# The ring root's staged calibration words and write registers feed the core side's commit registers only through
# their D pins. In shift scan_en holds every scan flop's SE at 1, so the flop takes SI and D is never sampled, but
# the kit's scan flop carries a hold check on D with no condition on SE. In func these are the held-data crossings,
# already waived for hold. The setup side keeps its one-period bound.
set held_writes [get_pins {u_ring_node.g_data*offset*/CLK u_ring_node.write_value*/CLK u_ring_node.write_kind*/CLK}]
set commit_inputs [get_pins {u_ring_bridge.commit_data*/D u_ring_bridge.commit_address*/D u_ring_bridge.scale*/D u_ring_bridge.commit$*/D u_ring_bridge.u_commit_gate/u_icg/ENA}]
set_false_path -hold -from $held_writes -to $commit_inputs

# Synchronizer first stages between the ring root and the core side: the same holds for their D pins in shift.
set handshake_sources [get_pins {u_ring_node.snapshot_request*/CLK u_ring_node.write_request*/CLK u_ring_bridge.snapshot_acknowledge*/CLK u_ring_bridge.write_acknowledge*/CLK}]
set handshake_inputs [get_pins {u_ring_bridge.u_sync/stage1*/D u_ring_node.u_sync/stage1*/D}]
set_false_path -hold -from $handshake_sources -to $handshake_inputs
