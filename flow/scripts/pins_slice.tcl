# Slice pins: ring ports on the outer (north) edge, the rest on the inner (south) edge

source $::env(LRE_SLICE_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {$names eq ""} {
    error "pins_slice: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Spreads the ports evenly over x0 to x1 of one edge, on the vertical track grid
proc spread {names layer y x0 x1} {
  set pitch 0.48
  set count [llength $names]
  set step [expr {($x1 - $x0) / $count}]
  set i 0
  foreach name $names {
    set x [expr {round(($x0 + ($i + 0.5) * $step) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr i
  }
}

set plan [slice_plan]
set half [expr {$die_width / 2.0}]
set margin 10.0

# Outer edge: port A over the west half, port B over the east half, receive then transmit
spread [concat [ports {^a_rx_}] [ports {^a_tx_}]] Metal2 $die_top $margin [expr {$half - $margin}]
spread [concat [ports {^b_rx_}] [ports {^b_tx_}]] Metal2 $die_top [expr {$half + $margin}] [expr {$die_width - $margin}]

# Inner edge, east region: configuration, events, sequence number and interlink
set inner [concat [ports {^cfg_}] [ports {^evt_}] [ports {^seq_}] [ports {^il_dn_}] [ports {^il_up_}]]
spread $inner Metal2 0 [dict get $plan east_x] [expr {$die_width - $margin}]

# Clock, reset and test controls under the middle of the table, so the tree starts central
spread [list rst_n clk scan_en test_mode] Metal4 0 [expr {$half - 20}] [expr {$half + 20}]

# Scan chain c runs over the c-th eighth of the slice, from west to east
set chains [llength [ports {^scan_in}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {($chain + 0.5) * $die_width / $chains}]
  spread [list "scan_in\[$chain\]" "scan_out\[$chain\]"] Metal4 0 [expr {$x - 4}] [expr {$x + 4}]
}
