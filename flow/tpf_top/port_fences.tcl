# Port fence: the registers on the res_ and band_ pins stand in a band above them at the south edge. Spread
# over the top, their output paths took five repeaters and missed the 300 ps budget. Every register that res_ready
# steers joins them, since synthesis puts up to four gates between the pin and such a register.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_flop {inst} { regexp {^(S?DF|DFF)} [[$inst getMaster] getName] }

# Registers that a net reaches through at most depth gates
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

# The register that drives a net, through buffers and inverters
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
    } elseif {[$bterm getName] eq "res_ready"} {
        lappend members {*}[loading_flops $net 4]
    } else {
        lappend members {*}[loading_flops $net 1]
    }
}
set members [lsort -unique $members]
if {[llength $members] < 70} {
    error "only [llength $members] registers found on the res_ and band_ pins"
}

# Registers that reach a net backward through at most depth gates
proc driving_flops {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
            lappend found $inst
        } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[driving_flops [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

# The output queue joins the fence. Synthesis folds res_ready's load enable into the queue's read mux, so
# with the queue beside the SRAMs res_ready ran 70 um out to the mux and back, and missed setup by 77 ps
# (run top-r15). Next to the result registers, the long wire moves to the SRAM side, which has a whole cycle.
set result_registers {}
foreach bterm [$block getBTerms] {
    if {![regexp {^res_data} [$bterm getName]]} continue
    lappend result_registers [driving_flop [$bterm getNet]]
}
set feeding {}
foreach register [lsort -unique $result_registers] {
    lappend feeding {*}[driving_flops [[$register findITerm D] getNet] 4]
}
set feeding [lsort -unique $feeding]
if {[llength $feeding] < 300 || [llength $feeding] > 400} {
    error "[llength $feeding] registers feed the result registers, not the output queue alone"
}
set members [lsort -unique [concat $members $feeding]]

# 20 um deep, 10 um wider than the pins on each side
set core_y [[$block getCoreArea] yMin]
set region [odb::dbRegion_create $block south_ports]
odb::dbBox_create $region [expr {$x_min - 10 * $dbu}] $core_y [expr {$x_max + 10 * $dbu}] [expr {$core_y + 20 * $dbu}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region south_ports]
foreach inst $members { $group addInst $inst }
puts "port fence: [llength $members] registers on the res_ and band_ pins and the output queue ([llength $feeding])"
