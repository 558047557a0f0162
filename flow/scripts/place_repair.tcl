# Setup repair on the placed design, before the tree
# Timing is read as the tree will build it, with the SRAM clock pins ahead of the
# registers. Timing-driven placement leaves inverter pairs and small buffers on the
# engine's way-select nets, and repair_design does not size a register that drives a
# long wire, so the placed design reads about 1.1 ns short without this step.
source $::env(LRE_CLOCK_LEAD_TCL)
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max -digits 3
report_tns -digits 3
