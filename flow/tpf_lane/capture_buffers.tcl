# Port buffers of the link join the capture fence, so that data and clock reach the capture flops alike
set block [ord::get_db_block]
set group [$block findGroup capture_flops]
set added 0
foreach port [$block getBTerms] {
    if {![string match rx_* [$port getName]] || [$port getName] in {rx_clk rx_rst_n}} continue
    foreach term [[$port getNet] getITerms] {
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr added
        }
    }
}
puts "capture fence: $added port buffers added"
