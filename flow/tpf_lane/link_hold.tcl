# Nets of the link delay chains
# A database keeps the hold on the chains' cells but not on their nets, so the repair at global route inserted a
# hold buffer between two held cells on 12 of the 13 link inputs (lane-r9). The one bit without it reached its
# capture flops a buffer's delay early, which is most of the capture data-to-clock skew. The nets are held again
# here, before every repair that follows the tree, by walking each chain from its pin through its held cells.
set block [ord::get_db_block]
set link_nets {}
foreach port [$block getBTerms] {
    if {![string match {rx_data*} [$port getName]] && [$port getName] ne "rx_valid"} continue
    set net [$port getNet]
    while {1} {
        lappend link_nets [$net getName]
        set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![$inst isDoNotTouch]} break
        set net [[$inst findITerm Y] getNet]
    }
}
if {[llength $link_nets] != 13 * 7} { error "link delay: expected 91 chain nets, found [llength $link_nets]" }
set_dont_touch [get_nets $link_nets]
puts "link delay: [llength $link_nets] chain nets held"
