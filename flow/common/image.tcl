# Picture of a placed or routed DEF
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(DEF)

# The M1 and M2 rails would hide the cells, so this session drops them before drawing
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in {M1 M2}} { odb::dbSBox_destroy $box }
        }
    }
}
save_image -resolution 0.1 $::env(IMAGE)
