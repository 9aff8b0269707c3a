# After the floorplan: scan flops and the port fence

source $::env(FLOW_COMMON)/scan_swap.tcl

# The swap makes new flop instances, so the constraints are read again to find them
read_sdc $::env(TPF_SDC)

source $::env(TOP_FLOW_DIR)/port_fences.tcl

# No logic on the rows beside the H-tree's own
# Cells placed there reached each other along M6 right beside the H-tree. In top-r42 such wires two or three
# tracks from it added 3 to 7 fF of coupling to each of its nets, and the lane pins saw the clock 15 to 20 ps
# later than in release 1.3, over their 420 ps budget. Holding those signals below M6 only moved the load under
# the tree, and a wider spacing rule pushed the tree's own wires off their tracks. The H-tree's buffers are
# placed on their row by the clock step, inside the blockage. It is soft, since the rows' taps stand in it, so
# global placement keeps out and legalization may still use it. The fences' script leaves block and dbu local,
# which place_util.tcl needs global.
unset -nocomplain block dbu
source $::env(TOP_FLOW_DIR)/place_util.tcl
set tree_y [dict get [clock_tree_lines] tree_y]
set core [$block getCoreArea]
set blockage [odb::dbBlockage_create $block [$core xMin] [um [expr {$tree_y - $::env(TPF_TREE_CLEARANCE)}]] [$core xMax] [um [expr {$tree_y + $::env(TPF_TREE_CLEARANCE)}]]]
$blockage setSoft
puts [format "clock rows: no placement from %.2f to %.2f um" [expr {$tree_y - $::env(TPF_TREE_CLEARANCE)}] [expr {$tree_y + $::env(TPF_TREE_CLEARANCE)}]]
