# keep the wrappers whose cells and flops are found by name later
foreach wrapper {clock_gate sync_2ff reset_sync} {
    setattr -mod -set keep_hierarchy 1 $wrapper "\$paramod*\\$wrapper"
}
# Register arrays become one register per word here, before synthesis's
# memory passes merge the words of an array into one wide word: the flops then
# keep the RTL's names (array[word][bit]), which the comparison of the final
# netlist with the RTL pairs by name.
memory_collect
memory_map
