# Lane partition constraints, functional timing (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 680 [get_ports core_clk]
create_clock -name rx_clk -period 1250 [get_ports rx_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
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

# Link from the TDC die
# Double data rate, center-aligned: each half is valid from 220 ps before to 220 ps after its rx_clk edge, so it
# arrives at most 625 - 220 = 405 ps after the edge that launched it and changes no earlier than 220 ps after it.
set link_inputs [get_ports {rx_data[*] rx_valid}]
set_input_delay -clock rx_clk -max 405 $link_inputs
set_input_delay -clock rx_clk -min 220 $link_inputs
set_input_delay -clock rx_clk -clock_fall -max 405 -add_delay $link_inputs
set_input_delay -clock rx_clk -clock_fall -min 220 -add_delay $link_inputs

# Results and band control to the top
# A lane register and the top register that faces it sit within 20 um of the pin on either side, so the 680 ps
# cycle is split in half. Each side spends about 100 ps at SS on its flop and 20 um of wire, and the rest covers
# the skew between the lane's mean clock arrival and the top's.
set core_inputs [get_ports {pix_ready band_start}]
set core_outputs [get_ports {pix_data[*] pix_valid band_done}]
# Where the flow defines port_reference, a session with both corners loaded takes the late budgets from the slow
# corner's reference and the early ones from the fast corner's, as a session of one corner does.
if {[info commands port_reference] ne ""} {
    set core_late [port_reference core_clk slow]
    set core_early [port_reference core_clk fast]
} else {
    set core_late [at_mean_arrival core_clk]
    set core_early $core_late
}
set_input_delay {*}$core_late -max 340 $core_inputs
set_input_delay {*}$core_early -min 0 $core_inputs
set_output_delay {*}$core_late -max 340 $core_outputs
set_output_delay {*}$core_early -min 0 $core_outputs

# Register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}[at_mean_arrival ring_clk] -max 4500 $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max 4500 $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_outputs

# Lane number, tied at the top and read by the ring node
set_input_delay {*}[at_mean_arrival ring_clk] -max 4500 [get_ports {lane_id[*]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {lane_id[*]}]

# Scan pins
# They are quiet in functional mode and take the budget of the other core ports, so that no chain end stays
# untimed once the chains are stitched. Chain 3 begins on the link's flops and the others on core flops, and
# every chain ends on a core flop.
set_input_delay {*}[at_mean_arrival core_clk] -max 340 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}[at_mean_arrival rx_clk] -max 340 [get_ports {scan_in[3]}]
set_input_delay {*}[at_mean_arrival rx_clk] -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 340 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_out[*]}]

# Resets
# The reset inputs are asynchronous and reach only the reset synchronizers, whose release is synchronous. They
# are bounded to one core cycle so that a reset reaches its synchronizers in about the same time.
set reset_inputs [get_ports {core_rst_n rx_rst_n ring_rst_n}]
set_max_delay 680 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Link FIFO, rx_clk to core_clk
# The Gray write pointer and the link's alive flag enter two-flop synchronizers. The bound of one core cycle keeps
# the skew between pointer bits under one write, so the read side never sees a pointer that was not written.
set_max_delay 680 -ignore_clock_latency -from [get_pins {u_fifo.write_gray*/CLK}] \
    -to [get_pins {u_fifo.u_write_pointer_sync/stage1*/D}]
set_false_path -hold -from [get_pins {u_fifo.write_gray*/CLK}] -to [get_pins {u_fifo.u_write_pointer_sync/stage1*/D}]
set_max_delay 680 -ignore_clock_latency -from [get_pins {u_rx_alive_sync/stage2_n*/CLK}] \
    -to [get_pins {u_fifo.u_alive_sync/stage1*/D}]
set_false_path -hold -from [get_pins {u_rx_alive_sync/stage2_n*/CLK}] -to [get_pins {u_fifo.u_alive_sync/stage1*/D}]

# A FIFO word is written on the same rx_clk edge as the pointer that shows it, and the pointer needs two core
# cycles through its synchronizer, so a bound of one core cycle on the word lets it settle before the read side
# takes it and decodes its pixel.
set_max_delay 680 -ignore_clock_latency -from [get_pins {u_fifo.memory*/CLK}] -to [get_clocks core_clk]
set_false_path -hold -from [get_pins {u_fifo.memory*/CLK}] -to [get_clocks core_clk]

# Link FIFO, core_clk to rx_clk
# The Gray read pointer enters a two-flop synchronizer, bounded as the write pointer is.
set_max_delay 680 -ignore_clock_latency -from [get_pins {u_fifo.read_gray*/CLK}] \
    -to [get_pins {u_fifo.u_read_pointer_sync/stage1*/D}]
set_false_path -hold -from [get_pins {u_fifo.read_gray*/CLK}] -to [get_pins {u_fifo.u_read_pointer_sync/stage1*/D}]

# Register ring, ring_clk to core_clk
# Write requests, overrun and snapshot requests are toggles that enter a two-flop synchronizer. The address and
# value of a write are held from the request toggle until its acknowledge returns, at least two core cycles after
# the core samples them, so one core cycle bounds them safely.
set ring_toggles [get_pins {u_ring_node.write_request*/CLK u_ring_node.overrun_toggle*/CLK u_ring_node.snapshot_request*/CLK}]
set_max_delay 680 -ignore_clock_latency -from $ring_toggles -to [get_pins {u_registers.u_request_sync/stage1*/D}]
set_false_path -hold -from $ring_toggles -to [get_pins {u_registers.u_request_sync/stage1*/D}]
set ring_held [get_pins {u_ring_node.write_address*/CLK u_ring_node.write_value*/CLK}]
set_max_delay 680 -ignore_clock_latency -from $ring_held -to [get_clocks core_clk]
set_false_path -hold -from $ring_held -to [get_clocks core_clk]

# Register ring, core_clk to ring_clk
# The acknowledges are toggles into a two-flop synchronizer. The snapshot is held from the acknowledge toggle until
# the next request, and the ring side copies it only after the acknowledge has passed its synchronizer.
set core_toggles [get_pins {u_registers.write_acknowledge*/CLK u_registers.snapshot_acknowledge*/CLK u_registers.overrun_acknowledge*/CLK}]
set_max_delay 680 -ignore_clock_latency -from $core_toggles -to [get_pins {u_ring_node.u_acknowledge_sync/stage1*/D}]
set_false_path -hold -from $core_toggles -to [get_pins {u_ring_node.u_acknowledge_sync/stage1*/D}]
set_max_delay 680 -ignore_clock_latency -from [get_pins {u_registers.snapshot*/CLK}] -to [get_pins {u_ring_node.shadow*/D}]
set_false_path -hold -from [get_pins {u_registers.snapshot*/CLK}] -to [get_pins {u_ring_node.shadow*/D}]

# Scan lockup latches
source constraints/tpf_lane/lockups.sdc
