# Lane partition constraints for the layout flow: functional timing with scan_mode and scan_en free, so that
# placement and repair also see the shift paths
source constraints/tpf_lane/lane.sdc

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The lane's rx and ring roots each carry their own clock or scan_clk, chosen by scan_mode, never both.
set_clock_groups -logically_exclusive -group {rx_clk ring_clk} -group scan_clk
