foreach corner {slow fast} {
    foreach side {max min} {
        puts [format "final %s %s: worst slack %.3f ns, total negative slack %.3f ns" $corner $side \
            [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
    }
}
