# Scan flop swap: every plain flip-flop becomes the scan flop of its edge and flavour, and its scan enable joins
# scan_en. Scan inputs stay open until the chains are stitched after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx[0-9]+_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge flavour]} continue
    set master [$db findMaster SDF${edge}x1_ASAP7_75t_$flavour]
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $master ${name}_scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "scan swap: $swapped flip-flops"

# Flops that stay plain have an asynchronous reset, which no scan flop of the kit offers
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} { puts "scan swap: $master [$inst getName] stays out of the chains" }
}
