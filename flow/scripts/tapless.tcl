# SG13G2 has no tap or end cap cells: only the rows under the macros and their keep-out are cut
cut_rows -halo_width_x $::env(LRE_HALO_X) -halo_width_y $::env(LRE_HALO_Y)

# The top's strips between the slices and the north and south die edges hold the
# ring ports' buffers. cut_rows leaves the north strip with rows only in the
# channel, so each strip row is made whole again across the core.
if {[info exists ::env(LRE_RING_MARGIN)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set keep [expr {round(($::env(LRE_RING_MARGIN) - $::env(LRE_HALO_Y)) * $dbu)}]
  set made 0
  set strips [dict create]
  foreach row [$block getRows] {
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set top [expr {$y + [$site getHeight]}]
    if {$y < [$die yMax] - $keep && $top > [$die yMin] + $keep} {
      continue
    }
    dict set strips $y [list [$row getName] $site [$row getOrient]]
    odb::dbRow_destroy $row
  }
  dict for {y row} $strips {
    lassign $row name site orient
    set width [$site getWidth]
    set count [expr {([$core xMax] - [$core xMin]) / $width}]
    odb::dbRow_create $block $name $site [$core xMin] $y $orient HORIZONTAL $count $width
    incr made
  }
  puts "tapless: $made strip rows across the core"
}
