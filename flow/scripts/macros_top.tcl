# Slices of the top, and the plain channel between the two slices of a row

source $::env(LRE_TOP_PLAN)

# The slices reach beyond the rows to the die edge, so they are placed in the database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices [top_slices]
dict for {pair slice} $slices {
  set inst [dict get $slice inst]
  $inst setOrient [dict get $slice orient]
  $inst setLocation [expr {round([dict get $slice llx] * $dbu)}] [expr {round([dict get $slice lly] * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "macros_top: [$inst getName] [dict get $slice orient] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}

# Ring ports: each lies right over the slice pin of the same name on the die edge.
# The router's own hook gives each port that pin's metal, so the net needs no wire.
# Without it each port gets a pin of the same shape there.
if {[info exists ::env(PNR_RING_PORTS_TCL)]} {
  source $::env(PNR_RING_PORTS_TCL)
} else {
  dict for {pair slice} $slices {
    set inst [dict get $slice inst]
    foreach iterm [$inst getITerms] {
      set port [$block findBTerm "p${pair}_[[$iterm getMTerm] getName]"]
      if {$port ne "NULL"} {
        set shape [$iterm getBBox]
        set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
        place_pin -pin_name [$port getName] -layer $layer -location [list $x $y] -force_to_die_boundary
      }
    }
  }
}

# A ring port is its slice pin, so its net needs no wire and takes no buffer. A
# special net is left to itself by the router's pin access and signal routing, and
# dont_touch keeps port buffering and repair off it.
set loose {}
foreach bterm [$block getBTerms] {
  if {![regexp {^p[0-3]_} [$bterm getName]]} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend loose [$bterm getName]
    continue
  }
  set net [$bterm getNet]
  $net setSpecial
  $net setDoNotTouch 1
}
if {$loose ne ""} {
  error "macros_top: [llength $loose] ring ports lie on no slice pin, such as [lrange $loose 0 4]"
}

# The channel between the slices of a row takes no cells
foreach {west east} {0 1 2 3} {
  set left [dict get $slices $west]
  set right [dict get $slices $east]
  create_blockage -region [list [dict get $left urx] [dict get $left lly] [dict get $right llx] [dict get $left ury]]
}
