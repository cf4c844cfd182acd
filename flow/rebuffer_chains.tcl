# repair_timing can string dozens of rebuffer cells in a row on one net, all
# within a few microns, and then fail on the path (cts-7: 7 chains, one of 38
# buf_1 that cost 4 ns). Chains of three or more are taken out again.
proc rebuffer_chain_cells {min_length} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver ne "" && [string match rebuffer* [$driver getName]]} continue
        set chain [list [$inst getName]]
        set current $inst
        while 1 {
            set next ""
            set loads 0
            foreach iterm [[[$current findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                    set next [$iterm getInst]
                }
            }
            if {$loads != 1 || ![string match rebuffer* [$next getName]]} break
            lappend chain [$next getName]
            set current $next
        }
        if {[llength $chain] >= $min_length} { lappend cells {*}$chain }
    }
    return $cells
}

proc remove_rebuffer_chains {min_length} {
    set cells [rebuffer_chain_cells $min_length]
    puts "rebuffer chains: [llength $cells] cells in chains of $min_length or more"
    # remove_buffers with no argument strips every buffer, the tree's too
    if {[llength $cells]} { remove_buffers {*}$cells }
    return [llength $cells]
}
