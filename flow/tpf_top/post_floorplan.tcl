# After the floorplan: scan flops and the port fence

source $::env(FLOW_COMMON)/scan_swap.tcl

# The swap makes new flop instances, so the constraints are read again to find them
read_sdc $::env(TPF_SDC)

source $::env(TOP_FLOW_DIR)/port_fences.tcl
