# ECO on the top: held buffers for the input ports' hold, then setup on the input ports' paths

source $::env(TOP_FLOW_DIR)/eco_port_hold.tcl
source $::env(TOP_FLOW_DIR)/eco_port_setup.tcl
