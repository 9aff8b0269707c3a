# Picture of a placed top from its DEF, without the supply mesh that would hide the cells
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(DEF)

set hidden {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.19 {*}$options $::env(IMAGE)
