# Slice places of the top, shared by macro and pin placement

# Pairs 0 and 1 upright along the north edge, pairs 2 and 3 mirrored along the
# south edge, so that every slice has its outer edge near the die edge and its
# inner edge on the spine. Odd pairs stand on the east side. Between the outer
# edge and the die edge a strip of rows holds the ring ports' buffers.
proc top_slices {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set slices [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lre_slice"} {
      continue
    }
    if {![regexp {(\d+)$} [$inst getName] -> pair]} {
      error "top_plan: no pair number in [$inst getName]"
    }
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set north [expr {$pair < 2}]
    set llx [expr {$pair % 2 ? [$die xMax] / double($dbu) - $width : [$die xMin] / double($dbu)}]
    set lly [expr {$north ? [$die yMax] / double($dbu) - $::env(LRE_RING_MARGIN) - $height
                          : [$die yMin] / double($dbu) + $::env(LRE_RING_MARGIN)}]
    dict set slices $pair [dict create inst $inst llx $llx lly $lly urx [expr {$llx + $width}] \
      ury [expr {$lly + $height}] orient [expr {$north ? "R0" : "MX"}]]
  }
  if {[lsort [dict keys $slices]] ne {0 1 2 3}} {
    error "top_plan: slices found for pairs [dict keys $slices]"
  }
  return $slices
}
