# Link ports: one buffer of one kind on each data, valid and clock port, kept as placed, so that the top adds the
# same delay to a lane's data and to its rx_clk

set block [ord::get_db_block]

proc port_buffer {port_name} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getInst]
        }
    }
    error "port $port_name drives nothing"
}

for {set lane 0} {$lane < 8} {incr lane} {
    set data_ports [list lane${lane}_rx_valid]
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend data_ports "lane${lane}_rx_data\[$bit\]"
    }
    set buffers [lmap port $data_ports { port_buffer $port }]
    set master [[lindex $buffers 0] getMaster]
    if {![string match BUF* [$master getName]]} {
        error "lane${lane}_rx_valid has no port buffer"
    }
    foreach inst $buffers {
        if {[$inst getMaster] ne $master} {
            $inst swapMaster $master
        }
    }

    # The clock's twin stands beside its port
    set port [$block findBTerm lane${lane}_rx_clk]
    set box [[lindex [$port getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMin] / double($dbu) - 3.0}]
    set clock_buffer [insert_buffer -net [sta::db_net_to_sta [$port getNet]] -buffer_cell [get_lib_cells */[$master getName]] \
        -location [list $x $y] -buffer_name lane${lane}_rx_clk_buffer -net_name lane${lane}_rx_clk_buffered]
    lappend buffers [sta::sta_to_db_inst $clock_buffer]
    set_dont_touch [get_cells [lmap inst $buffers { $inst getName }]]
}
