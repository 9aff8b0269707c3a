# Port fence: the registers on the res_ and band_ pins stand in a band above them at the south edge. Spread
# over the top, their output paths took five repeaters and missed the 300 ps budget.

set members {}
set x_min inf
set x_max -inf
foreach bterm [$block getBTerms] {
    if {![regexp {^(res_|band_)} [$bterm getName]]} continue
    set box [$bterm getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "OUTPUT"} {
        set flop [driving_flop $net]
        if {$flop eq ""} { error "no register drives [$bterm getName]" }
        lappend members $flop
    } else {
        lappend members {*}[loading_flops $net 1]
    }
}
set members [lsort -unique $members]
if {[llength $members] < 70} {
    error "only [llength $members] registers found on the res_ and band_ pins"
}

# 20 um deep, 10 um wider than the pins on each side
set core_y [[$block getCoreArea] yMin]
set region [odb::dbRegion_create $block south_ports]
odb::dbBox_create $region [expr {$x_min - 10 * $dbu}] $core_y [expr {$x_max + 10 * $dbu}] [expr {$core_y + 20 * $dbu}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region south_ports]
foreach inst $members { $group addInst $inst }
puts "port fence: [llength $members] registers on the res_ and band_ pins"
