# Ring port buffers of the top into the strips between the die edge and the slices

# The global placer sees the strips as a few rows beside large macros and pushes
# the buffers out through the channel into the spine, so each buffer is put here
# beside its port, on alternating rows, and detailed placement legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {round($::env(LRE_RING_MARGIN) * $dbu)}]

# Strip rows, north and south
set north {}
set south {}
set core [$block getCoreArea]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  set height [[$row getSite] getHeight]
  if {[$row getSiteCount] * [[$row getSite] getWidth] < [$core dx] / 2} {
    continue
  }
  if {$y >= [$die yMax] - $margin} {
    lappend north $y
  } elseif {$y + $height <= [$die yMin] + $margin} {
    lappend south $y
  }
}
set north [lsort -integer -unique $north]
set south [lsort -integer -decreasing -unique $south]
if {[llength $north] == 0 || [llength $south] == 0} {
  error "ring_buffers: no rows in the strips (north [llength $north], south [llength $south])"
}

set site [[lindex [$block getRows] 0] getSite]
set step [$site getWidth]
set moved 0
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {![regexp {^p[0-3]_} [$bterm getName]]} {
    continue
  }
  set cells [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
  if {[llength $cells] != 1 || [[[lindex $cells 0] getMaster] getType] ne "CORE"} {
    lappend unbuffered [$bterm getName]
    continue
  }
  set cell [lindex $cells 0]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$cell getMaster] getWidth] / 2}]
  set x [expr {($x / $step) * $step}]
  set rows [expr {[$pin yMin] > ([$die yMin] + [$die yMax]) / 2 ? $north : $south}]
  $cell setLocation $x [lindex $rows [expr {$moved % [llength $rows]}]]
  $cell setPlacementStatus PLACED
  incr moved
}
if {$unbuffered ne ""} {
  error "ring_buffers: [llength $unbuffered] ring ports have no buffer of their own, such as [lrange $unbuffered 0 4]"
}
puts "ring_buffers: $moved buffers on [llength $north] north and [llength $south] south rows"
