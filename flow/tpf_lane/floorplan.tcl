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

# Boundary registers of the result and band ports
# Every register that a pix_ or band_ input reaches through any logic, and the register behind each such output,
# must stand within 20 um of the pin, x plus y between centres. The fences keep their corners to 19.5 um.
proc is_register {inst} { regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [[$inst getMaster] getName] }

proc boundary_registers {net direction} {
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {[$term isInputSignal] != ($direction eq "forward")} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[is_register $inst]} {
                lappend found $inst
                continue
            }
            if {[[$inst getMaster] isBlock]} continue
            if {$direction eq "backward" && ![regexp {^(BUF|INV|HB[0-9]|CKINV)} $master]} continue
            foreach other [$inst getITerms] {
                if {[$other getSigType] in {POWER GROUND}} continue
                if {[$other isInputSignal] != ($direction eq "forward")} { lappend queue [$other getNet] }
            }
        }
    }
    return [lsort -unique $found]
}

set pins_of {}
set data_pin {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![regexp {^(pix_|band_)} $name]} continue
    set direction [expr {[$port getIoType] eq "OUTPUT" ? "backward" : "forward"}]
    set registers [boundary_registers [$port getNet] $direction]
    if {![llength $registers]} { error "no register at port $name" }
    set box [$port getBBox]
    set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach inst $registers {
        dict lappend pins_of $inst $pin
        if {[string match pix_data* $name]} { dict set data_pin $inst [lindex $pin 0] }
    }
}

# Fence of the given rows, as wide as the pins of its registers allow, from x_floor eastward
proc boundary_fence {block pins_of name registers first_row last_row x_floor} {
    set dbu [$block getDbUnitsPerMicron]
    set site [[lindex [$block getRows] 0] getSite]
    set core_x [[$block getCoreArea] xMin]
    set reach [expr {round(19.5 * $dbu)}]
    set y_low [expr {$first_row * [$site getHeight]}]
    set y_high [expr {$last_row * [$site getHeight]}]
    set x_low $x_floor
    set x_high inf
    foreach inst $registers {
        foreach pin [dict get $pins_of $inst] {
            lassign $pin x y
            set x_low [expr {max($x_low, $x - $reach + $y_high - $y)}]
            set x_high [expr {min($x_high, $x + $reach - $y_high + $y)}]
        }
    }
    set x_low [expr {$core_x + int(ceil(double($x_low - $core_x) / [$site getWidth])) * [$site getWidth]}]
    set x_high [expr {$core_x + int(floor(double($x_high - $core_x) / [$site getWidth])) * [$site getWidth]}]
    if {$x_high <= $x_low} { error "no room for the $name fence" }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x_low $y_low $x_high $y_high
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $registers { $group addInst $inst }
    puts [format "boundary fence %s: %d registers in %.2f %.2f %.2f %.2f" $name [llength $registers] \
        [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}] [expr {double($x_high) / $dbu}] \
        [expr {double($y_high) / $dbu}]]
    return $x_high
}

# Each pix_data register also takes pix_ready, so it must lie between its own pin and pix_ready. They stand in four
# slices of 15 rows along the south edge, west to east in the order of their pins, and the other registers of the
# ready and band ports in the 18 rows above.
set data_registers [lmap entry [lsort -real -index 1 [lmap {inst x} $data_pin {list $inst $x}]] {lindex $entry 0}]
set x_floor 0
set slice [expr {([llength $data_registers] + 3) / 4}]
for {set i 0} {$i < 4} {incr i} {
    set members [lrange $data_registers [expr {$i * $slice}] [expr {($i + 1) * $slice - 1}]]
    set x_floor [boundary_fence $block $pins_of boundary_data$i $members 0 15 $x_floor]
}
set others [lmap inst [dict keys $pins_of] {
    if {[dict exists $data_pin $inst]} continue
    set inst
}]
boundary_fence $block $pins_of boundary_control $others 15 33 0
