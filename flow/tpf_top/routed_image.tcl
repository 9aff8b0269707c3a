# Picture of the routed top from its DEF: signal and clock wires up to M7, without the supply mesh
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(DEF)

set hidden {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V7 Layers/V8}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.19 {*}$options $::env(IMAGE)
