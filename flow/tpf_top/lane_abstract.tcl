# Run-time copy of the lane's abstract with its obstructions held to the block's outline
#
# The lane's abstract covers each layer that it uses with one obstruction that reaches 23 nm past the block's
# south and north edges, over the pins that stand there, so the router finds no way into them (DRT-0073). The
# west and east pins, where the obstruction ends at the edge, are reached. The copy ends every obstruction at
# the outline.
lassign $argv source target

set channel [open $source]
set lines [split [read $channel] "\n"]
close $channel

set width ""
foreach line $lines {
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} break
}
if {$width eq ""} {
    error "no SIZE in $source"
}

set output {}
set in_obstruction 0
set clamped 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        set box [list [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
        if {$box ne [list $x0 $y0 $x1 $y1]} {
            set line [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$box]
            incr clamped
        }
    }
    lappend output $line
}
puts "lane abstract: $clamped obstructions held to the outline of $width x $height um"

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel [join $output "\n"]
close $channel
