# Verilog of a saved layout, for the equivalence check (laypnr)
read_db $::env(DB)

# Cells without a signal pin (taps, fill, decap) carry no logic and have no Liberty model
set block [ord::get_db_block]
set physical {}
set seen {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical $name }
}
puts "left out: $physical"

if {[llength $physical]} {
    write_verilog -remove_cells $physical $::env(NETLIST)
} else {
    write_verilog $::env(NETLIST)
}
