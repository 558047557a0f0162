# Summary of a laid-out level: slack by corner, utilization, cell counts
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LRE_STAGE).odb $::env(LRE_STAGE).sdc

# Before the tree, timing is read in the functional mode, as sign-off reads it,
# with the SRAM clock lead that the tree will build set as ideal latency
if {[scan $::env(LRE_STAGE) %d stage] == 1 && $stage < 4} {
  set ::SIGNOFF_MODE func
  read_sdc $::env(LRE_SDC)
  source [file join [file dirname [info script]] pre_cts.tcl]
}
if {$::env(LRE_STAGE) in {5_route 6_final}} {
  source $::env(LRE_SIGNOFF_PARASITICS_TCL)
  read_signoff_parasitics $::env(RCX_RULES) $::env(REPORTS_DIR)/$::env(LRE_STAGE)_summary.spef $::env(CORNERS)
} elseif {[file exists $::env(RESULTS_DIR)/route.guide] && [string match 5_* $::env(LRE_STAGE)]} {
  read_guides $::env(RESULTS_DIR)/route.guide
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing: setup at the slow corner, hold at the fast one
foreach corner $::env(CORNERS) {
  puts [format "setup %-5s wns %8.3f ns  tns %10.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner]]
  puts [format "hold  %-5s wns %8.3f ns  tns %10.3f ns" $corner \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# Utilization: standard cells over the core area that the macros leave free
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set counts [dict create cells 0 flops 0 buffers 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set overlap [expr {max(0, min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])) * \
      double(max(0, min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin]))) / $dbu / $dbu}]
    set macro_area [expr {$macro_area + $overlap}]
    dict incr counts macros
    continue
  }
  if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts cells
  if {[$master isSequential]} {
    dict incr counts flops
  }
  if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
    dict incr counts buffers
  }
}
puts [format "core %.0f um2, macros %.0f um2, cells %.0f um2" $core_area $macro_area $cell_area]
puts [format "utilization %.1f %%" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
dict for {kind count} $counts {
  puts "count $kind $count"
}
