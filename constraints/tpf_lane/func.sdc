# Lane partition, functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
source constraints/tpf_lane/lane.sdc

# The scan clock stops at the lane's clock muxes in functional mode, and is a plain input with the scan pins' budget.
set_input_delay {*}[at_mean_arrival core_clk] -max 340 [get_ports scan_clk]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_clk]
