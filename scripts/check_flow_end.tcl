# Router DRC and final slack of a level against the pending list
#   tclsh scripts/check_flow_end.tcl LEVEL REPORT_DIR DRC_REPORT PENDING
# REPORT_DIR holds 6_final_slow.rpt and 6_final_fast.rpt from flow/common/report.tcl.

lassign $argv level report_dir drc_report pending
set name flow_end_$level

proc fail {reason} {
    global name
    puts "CHECK $name FAIL: $reason"
    exit 1
}

if {[llength $argv] != 4} {
    fail "usage: LEVEL REPORT_DIR DRC_REPORT PENDING"
}

# Rows of the pending list, by key
set listed {}
if {![file exists $pending]} {
    fail "no pending list $pending"
}
set channel [open $pending]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend listed [lindex [split $line] 0]
}
close $channel

proc is_listed {key} {
    global listed
    foreach row $listed {
        if {[string match $row $key] || [string match $row:* $key] || [string match $key:* $row]} {
            return 1
        }
    }
    return 0
}

# Worst setup and hold slack at each corner
set failures {}
puts "layout: $level"
# Setup is given twice: at every endpoint, where a lockup latch that borrows reads 0.0, and at the flops' data
# pins and the SRAMs' inputs alone
puts [format "%-8s %12s %22s %12s" corner "setup (ps)" "setup at flops, SRAMs" "hold (ps)"]
foreach corner {slow fast} {
    set path $report_dir/6_final_$corner.rpt
    if {![file exists $path]} {
        fail "no final report $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -line {^worst slack max (\S+)$} $text -> setup] || ![string is double -strict $setup]} {
        fail "no setup slack in $path"
    }
    if {![regexp -line {^worst slack max at flops and SRAMs (\S+) } $text -> flop_setup]
        || ![string is double -strict $flop_setup]} {
        fail "no setup slack at flops and SRAMs in $path"
    }
    if {![regexp -line {^worst slack min (\S+)$} $text -> hold] || ![string is double -strict $hold]} {
        fail "no hold slack in $path"
    }
    puts [format "%-8s %12.1f %22.1f %12.1f" $corner $setup $flop_setup $hold]
    # The flow's own report may miss where sign-off's slack group passes: its row then names this check
    if {($setup < 0 || $hold < 0) && ![is_listed $level:slack] && ![is_listed flow_end_$level]} {
        lappend failures "negative slack at the $corner corner ($setup setup, $hold hold) is not pending"
    }
}

# Router DRC markers
if {![file exists $drc_report]} {
    fail "no router DRC report $drc_report"
}
set channel [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts [format "router DRC markers %d" $markers]
if {$markers > 0 && ![is_listed $level:routing]} {
    lappend failures "$markers router DRC markers are not pending"
}

if {[llength $failures] > 0} {
    fail [join $failures "; "]
}
puts "CHECK $name PASS"
