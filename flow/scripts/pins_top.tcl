# Top pins on the west edge of the spine: the uplink, AHB-Lite, clocks, resets and
# scan. The ring ports are placed with the slices, on the die edge by their slice pins.

source $::env(LRE_TOP_PLAN)

set block [ord::get_db_block]
set slices [top_slices]

# West edge of the spine, from south to north: AHB-Lite with its clock and reset,
# the core clock, reset and test controls, the scan chains, then the uplink
set spine_bottom [dict get $slices 2 ury]
set spine_top [dict get $slices 0 lly]
set names {}
foreach pattern {{^ahb_} {^hclk$} {^hresetn$} {^clk$} {^rst_n$} {^test_mode$} {^scan_en$} {^scan_} {^up_rx_} {^up_tx_}} {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp $pattern $name] && [lsearch -exact $names $name] < 0} {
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
puts "pins_top: [llength $names] ports on the west edge"
