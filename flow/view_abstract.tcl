read_db $::env(XPIC_DB)
write_abstract_lef -bloat_occupied_layers $::env(XPIC_VIEWS)/xpic.lef

# netlist
# Fill and decap cells are left out. Antenna diodes stay, although they are
# physical cells, because the SPEF names their pins. Without them a reader of
# the netlist and the SPEF leaves the diodes' nets partly unannotated.
set spacers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { lappend spacers [$master getName] }
    }
}
write_verilog -remove_cells $spacers $::env(XPIC_VIEWS)/xpic.v
