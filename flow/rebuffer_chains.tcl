# Remove chains of single-fanout rebuffer buffers
# Setup repair can string dozens of rebuffer buffers, one load each, along a side path and then fail on
# it: run 012's global-route repair left 19 in a row (2.4 ns) on the out_ready path into the output launch
# registers. Every rebuffer buffer with one load that feeds or is fed by another rebuffer buffer goes. On
# run 012's global-route database this removed 123 buffers and took that path from the worst to +0.073 ns at
# slow on placement estimates, with the design's worst slack unchanged (-0.260 to -0.258 ns).
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set members {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm X] getNet]
        set in [[$inst findITerm A] getNet]
        if {$out eq "NULL" || $in eq "NULL"} continue
        if {[llength [$out getITerms]] != 2} continue
        set chained 0
        foreach iterm [$in getITerms] {
            if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} { set chained 1 }
        }
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} { set chained 1 }
        }
        if {$chained} { lappend members [$inst getName] }
    }
    # remove_buffers with no names would strip every buffer, the clock trees too
    if {[llength $members] > 0} { remove_buffers {*}$members }
    puts "rebuffer chains: [llength $members] buffers removed"
}
