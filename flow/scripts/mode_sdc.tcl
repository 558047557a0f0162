# Constraints of one mode, resolved on the final layout for the level above
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LRE_ODB)
read_spef $::env(LRE_SPEF)

# The port budgets count from the tree's mean clock arrival, which the project's SDC
# measures once the tree is built. The file written holds the resulting numbers and
# reference pins, so the level above needs none of the helpers that the SDC sources.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(LRE_MODE)
read_sdc $::env(LRE_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(LRE_MODE_SDC)
