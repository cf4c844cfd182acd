# SRAM clock pins leave their nets while the tree is built, so that the tree
# balances the registers alone. post_cts.tcl hangs them on an earlier tap and
# finds their nets in the property xpic_clock_pins.
set block [ord::get_db_block]
set taken 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name ni {A_CLK B_CLK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend pins $name [$net getName]
        $iterm disconnect
        incr taken
    }
    if {[llength $pins]} {
        odb::dbStringProperty_create $inst xpic_clock_pins $pins
    }
}
puts "pre_cts: $taken SRAM clock pins held off the tree"
