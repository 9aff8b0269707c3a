# Checks of the hand-off timing views, as chip integration reads them
source [file join [file dirname [info script]] .. flow common handoff_common.tcl]

set name $::env(CHECK_NAME)
set design $::env(CHECK_DESIGN)
set problems {}

proc stop {why} {
    puts "CHECK $::name FAIL: $why"
    exit 1
}

# Script at the top level with the timer's messages captured, returns {failed text}
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} { append text "\n[expr {[string match Error* $message] ? $message : "Error: $message"}]\n" }
    puts -nonewline $text
    return [list $failed $text]
}

proc complaints {text} {
    lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}
}

proc require_quiet {what script} {
    lassign [captured $script] failed text
    set bad [complaints $text]
    if {$failed || [llength $bad]} {
        stop "$what: [llength $bad] warnings or errors, first: [lindex $bad 0]"
    }
}

# Ports of a module as {name direction msb lsb}, with msb and lsb empty for a single bit
proc netlist_ports {path module} {
    if {![file readable $path]} { stop "cannot read $path" }
    set text [handoff_read_text $path]
    set start [string first "module $module " $text]
    if {$start < 0} { set start [string first "module $module(" $text] }
    if {$start < 0} { stop "no module $module in $path" }
    set statements [split [string range $text $start end] ";"]
    if {![regexp {^module\s+\S+\s*\((.*)\)\s*$} [lindex $statements 0] -> header]} {
        stop "cannot read the header of module $module in $path"
    }
    set listed [lmap port [split $header ","] { string trim $port }]
    set ports {}
    foreach statement [lrange $statements 1 end] {
        set statement [string trim $statement]
        if {[regexp {^(wire|endmodule)\M} $statement] || [llength $ports] == [llength $listed]} break
        if {![regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*(?:\s*,\s*[A-Za-z_][\w$]*)*)$} \
                $statement -> direction msb lsb names]} {
            stop "cannot read '[string range $statement 0 80]' among the ports of $module in $path"
        }
        foreach port [split $names ","] { lappend ports [list [string trim $port] $direction $msb $lsb] }
    }
    set declared [lmap port $ports { lindex $port 0 }]
    if {[lsort $declared] ne [lsort $listed]} {
        stop "the [llength $listed] ports in the header of $module and the [llength $declared] declared differ in $path"
    }
    return $ports
}

proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port port direction msb lsb
        if {$msb eq ""} {
            dict set bits $port $direction
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                dict set bits "$port\[$bit\]" $direction
            }
        }
    }
    return $bits
}

proc read_lines {path} {
    if {![file readable $path]} { stop "cannot read $path" }
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

proc check_liberty {} {
    global design
    set corner $::env(CHECK_CORNER)
    set lib $::env(CHECK_LIB)
    foreach path [list $lib $::env(CHECK_NETLIST) $::env(CHECK_SDC)] {
        if {![file readable $path]} { stop "cannot read $path" }
    }
    puts "liberty: corner $corner, $lib"
    require_quiet "reading $lib" [list read_liberty $lib]

    # Shell netlist around the model
    set ports [netlist_ports $::env(CHECK_NETLIST) $design]
    set bits [port_bits $ports]
    set shell "module ${design}_shell ([join [lmap port $ports { lindex $port 0 }] {, }]);\n"
    foreach port $ports {
        lassign $port port direction msb lsb
        append shell "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$port;\n"
    }
    append shell "  $design u_macro ([join [lmap port $ports { format ".%s(%s)" [lindex $port 0] [lindex $port 0] }] {, }]);\nendmodule\n"
    set path [file join $::env(CHECK_WORK) ${design}_${corner}_shell.v]
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $shell
    close $channel
    require_quiet "linking the shell netlist $path" [list read_verilog $path]
    require_quiet "linking the shell netlist $path" [list link_design ${design}_shell]

    # Model pins against the ports
    set missing {}
    set turned {}
    set pins {}
    foreach pin [get_pins u_macro/*] {
        dict set pins [regsub {^u_macro/} [get_full_name $pin] {}] [get_property $pin direction]
    }
    dict for {bit direction} $bits {
        if {![dict exists $pins $bit]} {
            lappend missing $bit
        } elseif {[dict get $pins $bit] ne $direction} {
            lappend turned "$bit ([dict get $pins $bit], netlist $direction)"
        }
    }
    set extra [lmap pin [dict keys $pins] { expr {[dict exists $bits $pin] ? [continue] : $pin} }]
    puts "liberty: netlist [dict size $bits] port bits, model [dict size $pins] pins"
    if {[llength $missing]} { lappend ::problems "ports without a pin in the model: [lrange $missing 0 9]" }
    if {[llength $turned]} { lappend ::problems "pins of another direction: [lrange $turned 0 9]" }
    if {[llength $extra]} { lappend ::problems "pins of the model that the netlist lacks: [lrange $extra 0 9]" }

    # Clocks and port budgets of the functional constraints
    set clock_port {}
    set budgets {}
    foreach line [read_lines $::env(CHECK_SDC)] {
        if {[regexp {^create_clock .*-name (\S+) .*\[get_ports \{?([^\]\}]+)\}?\]$} $line -> clock port]} {
            dict set clock_port $clock $port
            require_quiet "defining $clock" $line
        } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}\s]+)\}\]$} $line -> kind clock port]} {
            dict set budgets [list $port $clock] $kind
        } elseif {[regexp {^(create_clock|set_input_delay|set_output_delay)\M} $line]} {
            stop "cannot read '[string range $line 0 120]' in $::env(CHECK_SDC)"
        }
    }
    require_quiet "propagating the clocks" {set_propagated_clock [all_clocks]}

    set table {}
    set lacking {}
    dict for {key kind} $budgets {
        lassign $key port clock
        if {![dict exists $clock_port $clock]} continue
        set clock_pin [get_pins -quiet u_macro/[dict get $clock_port $clock]]
        set pin [get_pins -quiet u_macro/$port]
        # Missing pins are reported above, and a port that is a clock of the model (the lane's scan_clk) has no
        # data arc to check.
        if {$clock_pin eq "" || $pin eq ""} continue
        if {[get_property $pin is_clock]} continue
        set roles {}
        foreach edge [get_timing_edges -from $clock_pin -to $pin] {
            foreach arc [$edge timing_arcs] { dict set roles [$arc role] 1 }
        }
        if {$kind eq "input"} {
            set found [lmap role {setup hold} { expr {[dict exists $roles $role] ? $role : [continue]} }]
        } else {
            set found [expr {[dict exists $roles "Reg Clk to Q"] ? "clock-to-output" : ""}]
        }
        if {![llength $found]} {
            lappend lacking "$port ($kind against $clock)"
            continue
        }
        foreach role $found { dict lappend table [list $clock $role] $port }
        if {$kind eq "input"} { set_input_delay 0 -clock $clock [get_ports $port] }
        if {$kind eq "output"} { set_output_delay 0 -clock $clock [get_ports $port] }
    }
    puts [format "liberty: %-16s %-16s %6s" clock arc ports]
    foreach key [lsort [dict keys $table]] {
        puts [format "liberty: %-16s %-16s %6d" {*}$key [llength [dict get $table $key]]]
    }
    if {[llength $lacking]} {
        lappend ::problems "[llength $lacking] budgeted ports without their arc in the model: [lrange $lacking 0 9]"
    }

    # Clock insertion
    # OpenSTA reads the insertion back only for clock pins with a period check in the model, so it is required
    # only of the clocks in CHECK_INSERTION.
    lassign [captured {report_clock_latency -include_internal_latency -digits 1}] failed text
    if {$failed || [llength [complaints $text]]} { stop "report_clock_latency: [lindex [complaints $text] 0]" }
    set blocks {}
    foreach block [lrange [split [string map [list "\nClock " "\x01"] "\n$text"] "\x01"] 1 end] {
        dict set blocks [lindex [split $block "\n"] 0] $block
    }
    foreach clock [lsort [dict keys $clock_port]] {
        set block [expr {[dict exists $blocks $clock] ? [dict get $blocks $clock] : ""}]
        if {[regexp {rise -> rise\n(?:[^\n]*\n)*?\s*(\S+)\s+(\S+) internal clock latency} $block -> low high]} {
            puts "liberty: $clock insertion read back, rise: $low to $high ps"
        } elseif {$clock in $::env(CHECK_INSERTION)} {
            lappend ::problems "the timer reads no insertion of $clock from the model"
        } else {
            puts "liberty: $clock insertion not shown by the timer"
        }
    }
    require_quiet "reporting paths" {report_checks -path_delay min_max -group_path_count 1 -format end -digits 1}
    require_quiet "reporting checks" {report_check_types -max_slew -max_capacitance -min_pulse_width -min_period -digits 1}
    puts "liberty: paths and checks reported at $corner"
}

# Slacks of a report_checks -format slack_only, whose group names can hold spaces (path delay)
proc group_slacks {text} {
    set slacks {}
    set in_table 0
    foreach line [split $text "\n"] {
        if {[regexp {^Group\s+Slack\s*$} $line]} {
            set in_table 1
        } elseif {[regexp {^(Warning|Error|No paths found)} $line] || [regexp {^-+$} $line] || [string trim $line] eq ""} {
        } elseif {!$in_table} {
            stop "cannot read '$line' ahead of the timer's slack table"
        } elseif {[regexp {^.*\S\s+(-?[0-9.]+)\s*$} $line -> slack]} {
            lappend slacks $slack
        } elseif {![regexp {^.*\S\s+INF\s*$} $line]} {
            stop "cannot read '$line' in the timer's slack table"
        }
    }
    return $slacks
}

proc check_sdc {} {
    global design
    set mode $::env(CHECK_MODE)
    set sdc $::env(CHECK_SDC)
    set corners {slow typical fast}
    set files [list $::env(CHECK_NETLIST) $sdc]
    foreach corner $corners { lappend files [file join $::env(CHECK_VIEWS) ${design}_$corner.spef] }
    foreach path $files {
        if {![file readable $path]} { stop "cannot read $path" }
    }
    puts "sdc: mode $mode, $sdc"
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [handoff_libraries $corner] {
            if {[catch {read_liberty -corner $corner $lib} message]} { stop "cannot read $lib: $message" }
        }
    }
    require_quiet "reading $::env(CHECK_NETLIST)" [list read_verilog $::env(CHECK_NETLIST)]
    require_quiet "linking $design" [list link_design $design]
    foreach corner $corners {
        set spef [file join $::env(CHECK_VIEWS) ${design}_$corner.spef]
        require_quiet "reading $spef" [list read_spef -corner $corner $spef]
    }
    require_quiet "reading $sdc" [list read_sdc $sdc]
    puts "sdc: netlist, parasitics at [join $corners {, }] and $mode constraints read, nothing unmatched"
    foreach corner $corners {
        foreach delay {max min} {
            lassign [captured [list report_checks -scenes $corner -path_delay $delay -group_path_count 1 -format slack_only -digits 1]] failed text
            if {$failed || [llength [complaints $text]]} { stop "reporting $corner: [lindex [complaints $text] 0]" }
            set slacks [group_slacks $text]
            puts "sdc: $corner [dict get {max setup min hold} $delay], worst slack of the groups: [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : {none}}] ps"
        }
    }
}

if {[catch {
    switch $::env(CHECK_PART) {
        liberty { check_liberty }
        sdc { check_sdc }
        default { stop "no check part $::env(CHECK_PART)" }
    }
} message]} {
    stop "stopped: $message"
}
if {[llength $problems]} {
    stop [join $problems "; "]
}
puts "CHECK $name PASS"
