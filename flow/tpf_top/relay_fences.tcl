# Relay fences: the top's registers on each lane's result and band signals stand within 20 um of its pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_flop {inst} { regexp {^(S?DF|DFF)} [[$inst getMaster] getName] }

# Registers that a lane output reaches through at most two gates, such as a skid register's data mux
proc loading_flops {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
            lappend found $inst
        } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loading_flops [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

# The register behind a lane input, through at most one inverter or buffer
proc driving_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} { return $inst }
        if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL"} { return [driving_flop $input] }
        }
    }
    return ""
}

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tpf_lane"} { lappend lanes [list [$inst getName] $inst] }
}
foreach entry [lsort -dictionary -index 0 $lanes] {
    lassign $entry name lane
    set members {}
    set x_min inf
    set x_max -inf
    foreach iterm [$lane getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(pix_|band_)} $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set box [$iterm getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        if {[$iterm isOutputSignal]} {
            lappend members {*}[loading_flops $net 2]
        } else {
            set flop [driving_flop $net]
            if {$flop ne ""} { lappend members $flop }
        }
    }
    if {![llength $members]} {
        error "no relay registers found at $name"
    }

    # A band 16 um deep under the pins, 10 um wider than them on each side
    set lane_y [[$lane getBBox] yMin]
    set region [odb::dbRegion_create $block ${name}_relay]
    odb::dbBox_create $region [expr {$x_min - 10 * $dbu}] [expr {$lane_y - 17 * $dbu}] \
        [expr {$x_max + 10 * $dbu}] [expr {$lane_y - $dbu}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region ${name}_relay]
    foreach inst [lsort -unique $members] { $group addInst $inst }
    puts "relay fence $name: [llength [lsort -unique $members]] registers"
}
