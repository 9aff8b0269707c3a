# Scan flops and the capture fence
source $::env(FLOW_COMMON)/scan_swap.tcl

# The swap makes new flop instances, so the constraints are read again to find them
read_sdc $::env(LANE_SDC)

# The 26 capture flops of the link sit in a small fence right under the rx_ pins, to hold their data-to-clock skew
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set capture {}
foreach port [$block getBTerms] {
    if {![string match {rx_data*} [$port getName]] && [$port getName] ne "rx_valid"} continue
    foreach load [[$port getNet] getITerms] {
        if {[$load isInputSignal] && [regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
            lappend capture [$load getInst]
        }
    }
}
if {[llength $capture] != 26} { error "expected 26 capture flops at the rx_ pins, found [llength $capture]" }

set fence_width 12.0
set fence_height [expr {16 * 0.27}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set top [expr {[$die yMax] / double($dbu)}]
set region [odb::dbRegion_create $block capture_region]
odb::dbBox_create $region [expr {round(($middle - $fence_width / 2) * $dbu)}] \
    [expr {round(($top - $fence_height) * $dbu)}] [expr {round(($middle + $fence_width / 2) * $dbu)}] [$die yMax]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region capture_flops]
foreach inst $capture { $group addInst $inst }
puts "capture fence: [llength $capture] flops"
