# Routed timing of one sign-off mode, with parasitics read as sign-off reads them

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(LRE_ODB)

# Constraints of the mode, as read after the tree is built
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(LRE_MODE)
read_sdc $::env(LRE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

source $::env(LRE_SIGNOFF_PARASITICS_TCL)
read_signoff_parasitics $::env(RCX_RULES) $::env(LRE_SPEF) $::env(CORNERS)

# Worst slack by corner, then the worst setup path at each corner
foreach corner $::env(CORNERS) {
  puts [format "setup %-5s %-5s wns %8.3f ns  tns %10.3f ns" $::env(LRE_MODE) $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner]]
  puts [format "hold  %-5s %-5s wns %8.3f ns  tns %10.3f ns" $::env(LRE_MODE) $corner \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -format full_clock_expanded -digits 3
  report_checks -path_delay min -corner $corner -digits 3
}
