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

# The channel between the slices of a row takes no cells
foreach {west east} {0 1 2 3} {
  set left [dict get $slices $west]
  set right [dict get $slices $east]
  create_blockage -region [list [dict get $left urx] [dict get $left lly] [dict get $right llx] [dict get $left ury]]
}
