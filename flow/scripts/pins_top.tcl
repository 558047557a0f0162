# Top pins: each pair's ring ports right over its slice's pins on the die edge, the
# uplink, AHB-Lite, clocks, resets and scan on the west edge of the spine

source $::env(LRE_TOP_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Ring ports: the slice pin of the same name, through the slice's place and orientation
set slices [top_slices]
set placed {}
dict for {pair slice} $slices {
  set master [[dict get $slice inst] getMaster]
  foreach mterm [$master getMTerms] {
    set port [$block findBTerm "p${pair}_[$mterm getName]"]
    if {$port eq "NULL"} {
      continue
    }
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x [expr {[dict get $slice llx] + ([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
    set y [expr {$pair < 2 ? $die_top : $die_bottom}]
    place_pin -pin_name [$port getName] -layer [[$shape getTechLayer] getName] -location [list $x $y] \
      -force_to_die_boundary
    lappend placed [$port getName]
  }
}

# West edge of the spine, from south to north: AHB-Lite with its clock and reset,
# the core clock, reset and test controls, the scan chains, then the uplink
set spine_bottom [dict get $slices 2 ury]
set spine_top [dict get $slices 0 lly]
set names {}
foreach pattern {{^ahb_} {^hclk$} {^hresetn$} {^clk$} {^rst_n$} {^test_mode$} {^scan_en$} {^scan_} {^up_rx_} {^up_tx_}} {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp $pattern $name] && [lsearch -exact $names $name] < 0 && [lsearch -exact $placed $name] < 0} {
      lappend group $name
    }
  }
  lappend names {*}[lsort -dictionary $group]
}
set step [expr {($spine_top - $spine_bottom - 8.0) / [llength $names]}]
set i 0
foreach name $names {
  set y [expr {round(($spine_bottom + 4.0 + ($i + 0.5) * $step) / 0.42) * 0.42}]
  set layer [expr {$i % 2 ? "Metal5" : "Metal3"}]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
  incr i
}
puts "pins_top: [llength $placed] ring ports over the slices, [llength $names] on the west edge"
