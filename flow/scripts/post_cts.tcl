# Timing repair after the tree, with port budgets that follow the built tree
unset_clock_latency [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(LRE_SDC)
set_propagated_clock [all_clocks]
repair_timing_helper
detailed_placement
