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

# Ring ports on the die edge, each straight above or below the slice pin of the
# same name, on its metal. The strip between takes the port's buffer.
set die [$block getDieArea]
set missing {}
dict for {pair slice} $slices {
  set inst [dict get $slice inst]
  set edge [expr {$pair < 2 ? [$die yMax] : [$die yMin]}]
  foreach iterm [$inst getITerms] {
    set port [$block findBTerm "p${pair}_[[$iterm getMTerm] getName]"]
    if {$port eq "NULL"} {
      continue
    }
    set shape [$iterm getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
    place_pin -pin_name [$port getName] -layer $layer -location [list $x [expr {$edge / double($dbu)}]] -force_to_die_boundary
  }
}
foreach bterm [$block getBTerms] {
  if {[regexp {^p[0-3]_} [$bterm getName]] && [llength [$bterm getBPins]] == 0} {
    lappend missing [$bterm getName]
  }
}
if {$missing ne ""} {
  error "macros_top: [llength $missing] ring ports have no slice pin, such as [lrange $missing 0 4]"
}

# The channel between the slices of a row takes no cells
foreach {west east} {0 1 2 3} {
  set left [dict get $slices $west]
  set right [dict get $slices $east]
  create_blockage -region [list [dict get $left urx] [dict get $left lly] [dict get $right llx] [dict get $left ury]]
}
