# Lane partition, scan shift mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Clock
# In shift the top's root mux puts scan_clk on the lane's core_clk pin, and the lane's own muxes put its scan_clk
# pin on the rx and ring roots, so both pins carry the one scan clock.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64}]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# Scan pins
set_input_delay {*}[at_mean_arrival scan_clk] -max 4500 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 4500 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_out[*]}]

# Functional pins
# They only see the chains' flops toggle in shift, and take the scan budget so that every port stays timed. The
# link and ring clocks stop at the lane's clock muxes and are plain inputs here.
set functional_inputs [get_ports {rx_clk ring_clk rx_data[*] rx_valid pix_ready band_start ring_in_data[*] ring_in_frame lane_id[*]}]
set functional_outputs [get_ports {pix_data[*] pix_valid band_done ring_out_data[*] ring_out_frame}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 4500 $functional_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $functional_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 4500 $functional_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $functional_outputs

# Resets
# The tester holds the resets inactive through shift. They stay bounded as in functional mode.
set reset_inputs [get_ports {core_rst_n rx_rst_n ring_rst_n}]
set_max_delay 680 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
