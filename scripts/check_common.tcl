# Shared procedures of the floorplan, scan and cell checks

set check_name unnamed
set check_failures {}

proc check_begin {name} {
    set ::check_name $name
    set ::check_failures {}
}

# A check that cannot run fails, with the reason
proc check_abort {reason} {
    puts "CHECK $::check_name FAIL: $reason"
    exit 1
}

proc check_fail {reason} {
    lappend ::check_failures $reason
}

proc check_end {} {
    if {[llength $::check_failures] > 0} {
        puts "CHECK $::check_name FAIL: [join $::check_failures {; }]"
        exit 1
    }
    puts "CHECK $::check_name PASS"
    exit 0
}

# Runs the body of a check, so that a Tcl error ends it as a failure
proc check_run {body} {
    if {[catch {uplevel #0 $body} message]} {
        check_abort "script error: [lindex [split $message \n] 0]"
    }
    check_end
}

proc required_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { check_abort "$name is not set" }
    return $::env($name)
}

proc required_file {name} {
    set path [required_env $name]
    if {![file readable $path]} { check_abort "$name: no file $path" }
    return $path
}

proc table_rule {} { puts [string repeat - 78] }

proc table_row {item value limit verdict} {
    puts [format "%-40s %14s %14s  %s" $item $value $limit $verdict]
}

proc table_head {title} {
    puts ""
    puts $title
    table_row item value limit verdict
    table_rule
}

# One row judged against a bound; returns 1 when the value lies within it
proc judged_row {item value low high {format %.2f}} {
    set shown [format $format $value]
    if {$low ne "" && $high ne ""} {
        set limit "[format $format $low]..[format $format $high]"
    } elseif {$high ne ""} {
        set limit "<= [format $format $high]"
    } else {
        set limit ">= [format $format $low]"
    }
    set ok [expr {($low eq "" || $value >= $low) && ($high eq "" || $value <= $high)}]
    table_row $item $shown $limit [expr {$ok ? "ok" : "FAIL"}]
    if {!$ok} { check_fail "$item $shown outside $limit" }
    return $ok
}

proc platform_folder {} {
    set home [required_env FLOW_HOME]
    set folder $home/platforms/asap7
    if {![file isdirectory $folder/lef] || ![file isdirectory $folder/lib/NLDM]} {
        check_abort "no ASAP7 platform under FLOW_HOME $home"
    }
    return $folder
}

# Kit views: technology, standard cells of every flavour and the fakeram macros in use
proc read_kit_lefs {{extra {}}} {
    set lef [platform_folder]/lef
    foreach path $extra {
        if {![file readable $path]} { check_abort "no LEF $path" }
    }
    read_lef $lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} { read_lef $lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
    foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram7_256x256} { read_lef $lef/$macro.lef }
    foreach path $extra {
        if {[catch {read_lef $path} message]} { check_abort "cannot read $path: $message" }
    }
}

proc read_layout {def_variable {extra_lefs {}}} {
    set def [required_file $def_variable]
    read_kit_lefs $extra_lefs
    if {[catch {read_def $def} message]} { check_abort "cannot read $def: $message" }
    set block [ord::get_db_block]
    if {$block eq "NULL"} { check_abort "no design in $def" }
    puts "layout: $def ([$block getName])"
    return $block
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Instance names as the netlist spells them, without the escapes that DEF adds
proc plain_name {name} {
    string map {\\ {}} $name
}

proc is_standard_cell {inst} {
    string match CORE* [[$inst getMaster] getType]
}

proc is_block {inst} {
    string match BLOCK* [[$inst getMaster] getType]
}

proc is_supply_iterm {iterm} {
    expr {[lsearch -exact {POWER GROUND} [$iterm getSigType]] >= 0}
}
