# keep the wrappers whose cells and flops are found by name later
foreach wrapper {clock_gate sync_2ff reset_sync} {
    setattr -mod -set keep_hierarchy 1 $wrapper "\$paramod*\\$wrapper"
}
