# tpf_top, functional mode (times in ps, loads in fF)

# core_clk
create_clock -name core_clk -period 680 [get_ports core_clk]

# lane links, each on its own forwarded clock
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name lane${lane}_rx_clk -period 1250 [get_ports lane${lane}_rx_clk]
}

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The root mux passes core_clk and the lanes' muxes pass rx_clk and ring_clk.
set_case_analysis 0 [get_ports scan_mode]
# Scan flops take their functional input.
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk and the serial inputs low outside shift.
set_case_analysis 0 [get_ports {scan_clk scan_in[*]}]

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

# Links: DDR, centre-aligned, data valid 220 ps either side of each rx_clk edge at the pins
foreach lane {0 1 2 3 4 5 6 7} {
    set link [get_ports [list lane${lane}_rx_data[*] lane${lane}_rx_valid]]
    set_input_delay -clock lane${lane}_rx_clk -max 405 $link
    set_input_delay -clock lane${lane}_rx_clk -min 220 $link
    set_input_delay -clock lane${lane}_rx_clk -clock_fall -max 405 -add_delay $link
    set_input_delay -clock lane${lane}_rx_clk -clock_fall -min 220 -add_delay $link
}

# Budgets of the core_clk ports count from the registers' mean clock arrival. Where the flow defines
# port_reference, a session with both corners loaded takes the late budgets from the slow corner's reference and
# the early ones from the fast corner's, as a session of one corner does.
if {[info commands port_reference] ne ""} {
    set core_late [port_reference core_clk slow]
    set core_early [port_reference core_clk fast]
} else {
    set core_late [at_mean_arrival core_clk]
    set core_early $core_late
}

# Result stream
set_input_delay {*}$core_late -max 300 [get_ports res_ready]
set_input_delay {*}$core_early -min 0 [get_ports res_ready]
set_output_delay {*}$core_late -max 300 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core_early -min 0 [get_ports {res_data[*] res_valid}]

# Band control
set_input_delay {*}$core_late -max 340 [get_ports {band_start band_index[*]}]
set_input_delay {*}$core_early -min 0 [get_ports {band_start band_index[*]}]
set_output_delay {*}$core_late -max 340 [get_ports band_ready]
set_output_delay {*}$core_early -min 0 [get_ports band_ready]

# Register ring, its reset included
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4500 [get_ports {ring_in_data[*] ring_in_frame ring_rst_n}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_frame ring_rst_n}]
set_output_delay {*}$ring -max 4500 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# Asynchronous resets
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
foreach lane {0 1 2 3 4 5 6 7} {
    set_input_delay -clock lane${lane}_rx_clk 0 [get_ports lane${lane}_rx_rst_n]
}

# Pins of the exceptions below. A pattern that matches nothing stops the constraints, so that a renamed register
# cannot quietly lose its exception and leave its crossing timed as an ordinary path between two clocks.
proc exception_pins {patterns} {
    set pins {}
    foreach pattern $patterns {
        set found [get_pins -quiet $pattern]
        if {[llength $found] == 0} {
            error "no pin matches $pattern"
        }
        lappend pins {*}$found
    }
    return $pins
}

# core_rst_n is asynchronous and each level releases it through its own synchronizer. It runs some 1.3 mm from
# the southwest corner to lane 7, so it is bounded to two core periods, which keeps the levels' release within
# a cycle or so of each other; removal needs no check. Its ends in ring_clk have an exception of their own.
set core_reset_clocks [get_clocks {core_clk lane*_rx_clk}]
set_max_delay 1360 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_clocks
# Asynchronous, see above.
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_clocks

# core_rst_n also has a reset synchronizer in ring_clk at the top, whose output clears the ring root's overrun
# flag. It is released by ring_clk, so removal needs no check here either. It hangs on the same reset tree and
# takes its bound.
set ring_core_reset_ends [exception_pins {u_core_reset_ring_sync/stage*/RESET*}]
set_max_delay 1360 -ignore_clock_latency -from [get_ports core_rst_n] -to $ring_core_reset_ends
# Asynchronous, see above.
set_false_path -hold -from [get_ports core_rst_n] -to $ring_core_reset_ends

# Each link reset is asynchronous and synchronized inside its lane. Bound it to one rx_clk period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports lane*_rx_rst_n]
# Asynchronous, see above.
set_false_path -hold -from [get_ports lane*_rx_rst_n]

# Ring root, ring_clk to core_clk
# The write request is a four-phase level and the snapshot request a toggle, and each enters a two-flop
# synchronizer on the core side, so hold is not checked. A bound of one core period keeps each hop at two or three
# core cycles, a small part of the ring cycles that the legal frame spacing leaves a transfer.
set ring_requests [exception_pins {u_ring_node.write_request*/CLK u_ring_node.snapshot_request*/CLK}]
set core_request_stages [exception_pins {u_ring_bridge.u_sync/stage1*/D}]
set_max_delay 680 -ignore_clock_latency -from $ring_requests -to $core_request_stages
# Synchronizer inputs, see above.
set_false_path -hold -from $ring_requests -to $core_request_stages

# A write's kind, value and staged calibration words are launched with its request and held until its
# acknowledge has come back. The core side loads them two core cycles after the request's first stage at the
# earliest, so one core period lets them settle with a cycle to spare. They never change while the core side can
# load them, so hold is not checked.
set ring_held [exception_pins {u_ring_node.write_kind*/CLK u_ring_node.write_value*/CLK
    u_ring_node.g_data*offset*/CLK}]
set core_loads [exception_pins {u_ring_bridge.scale*/D u_ring_bridge.commit$*/D u_ring_bridge.commit_address*/D
    u_ring_bridge.commit_data*/D u_ring_bridge.u_commit_gate/u_icg/ENA}]
set_max_delay 680 -ignore_clock_latency -from $ring_held -to $core_loads
# Held data, see above.
set_false_path -hold -from $ring_held -to $core_loads

# Ring root, core_clk to ring_clk
# The write acknowledge is a four-phase level and the snapshot acknowledge a toggle, each into a two-flop
# synchronizer on the ring side, with the same bound as the requests and no hold check.
set core_acknowledges [exception_pins {u_ring_bridge.write_acknowledge*/CLK
    u_ring_bridge.snapshot_acknowledge*/CLK}]
set ring_acknowledge_stages [exception_pins {u_ring_node.u_sync/stage1*/D}]
set_max_delay 680 -ignore_clock_latency -from $core_acknowledges -to $ring_acknowledge_stages
# Synchronizer inputs, see above.
set_false_path -hold -from $core_acknowledges -to $ring_acknowledge_stages

# The status snapshot is launched with its acknowledge and held until the next request. The ring side loads its
# shadow only once that acknowledge has passed the synchronizer, two ring cycles later, so one core period is
# ample and hold is not checked.
set core_snapshot [exception_pins {u_ring_bridge.snapshot_data*/CLK}]
set ring_shadow [exception_pins {u_ring_node.shadow*/D}]
set_max_delay 680 -ignore_clock_latency -from $core_snapshot -to $ring_shadow
# Held data, see above.
set_false_path -hold -from $core_snapshot -to $ring_shadow

# Scan lockup latches
source constraints/tpf_top/lockups.sdc

# Scan outputs
# scan_out follows the last flop of each chain and is read by the tester only in shift, where it has its 4.5 ns
# budget. Outside shift nothing samples it, so it keeps that same bound here rather than a core_clk budget.
set_max_delay 4500 -to [get_ports {scan_out[*]}]
