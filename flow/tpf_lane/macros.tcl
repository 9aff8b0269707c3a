# Lane SRAM places
# All fakeram pins lie on one edge (left in R0, right in MY), and each pin edge faces the logic that uses it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]

# Instances of one macro, in order of their names
proc macros_of {master_name count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    if {[llength $found] != $count} {
        error "expected $count instances of $master_name, found [llength $found]: $found"
    }
    return [lsort -dictionary $found]
}

proc macro_width {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macro_height {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc put {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    puts "macro $name at $x $y $orientation"
}

lassign [macros_of fakeram_256x128 2] list0 list1
lassign [macros_of fakeram_256x64 3] queue0 queue1 queue2
set tracker [macros_of fakeram7_128x64 1]

# List SRAMs flush with the west and east edges at the south end, pins towards the engines between them
put $list0 $left $bottom MY
put $list1 [expr {$right - [macro_width $list1]}] $bottom R0

# Tracker above list SRAM 0, with a gap of eight rows for the macro grid's halo
put $tracker $left [expr {$bottom + [macro_height $list0] + 2.16}] MY

# Queue SRAMs in a row in the north middle, under the capture region and the link FIFO. The pair stands back to
# back and the single one faces east, so that each pin edge opens on an alley of its own.
set alley 10.0
set queue_width [macro_width $queue0]
set row_width [expr {3 * $queue_width + $alley}]
set row_left [expr {($left + $right - $row_width) / 2}]
set row_bottom [expr {$top - 10.8 - [macro_height $queue0]}]
put $queue0 $row_left $row_bottom R0
put $queue1 [expr {$row_left + $queue_width}] $row_bottom MY
put $queue2 [expr {$row_left + 2 * $queue_width + $alley}] $row_bottom MY
