# ECO on the top: scan order and held buffers ahead of the repair

source $::env(TOP_FLOW_DIR)/eco_scan_order.tcl
source $::env(TOP_FLOW_DIR)/eco_scan_inputs.tcl
