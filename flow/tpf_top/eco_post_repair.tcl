# ECO on the top: held buffers for the input ports' hold, then setup on the input ports' paths. The last pass,
# which times the wires that the finish step keeps, then takes out the hold buffers that short port paths no
# longer need and gives the registers that end paths under the setup floor their SLVT twins.

source $::env(TOP_FLOW_DIR)/eco_port_hold.tcl
source $::env(TOP_FLOW_DIR)/eco_port_setup.tcl
if {$::env(ECO_OUT) eq "6_1_fill"} {
    source $::env(TOP_FLOW_DIR)/eco_hold_surplus.tcl
    source $::env(TOP_FLOW_DIR)/eco_capture_vt.tcl
}
