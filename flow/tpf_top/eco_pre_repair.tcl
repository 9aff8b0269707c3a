# ECO on the top: held buffers ahead of the repair

source $::env(TOP_FLOW_DIR)/eco_scan_inputs.tcl
source $::env(TOP_FLOW_DIR)/eco_port_hold.tcl
