# Spare cells for metal-only changes, in groups on the global placement
#
# The groups stand on a grid whose boxes have half a diagonal of at most
# LRE_SPARE_RADIUS less LRE_SPARE_MARGIN, so every standard cell lies within
# that distance of one. The margin is for legalization and the cells that the
# tree and hold repair add later.
# Every input of a group is tied to the group's tie-low cell and every other
# output is left without a net. Gates and tie cells are dont_touch. The flop is
# left free, since the clock tree builder stops on a dont_touch flop.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {($::env(LRE_SPARE_RADIUS) - $::env(LRE_SPARE_MARGIN)) * $dbu}]
set core [$block getCoreArea]
set ::spare_site [[lindex [$block getRows] 0] getSite]

# Regions and the kinds that their groups hold. The top places cells only in the
# spine and in the ring strips, which hold the ring ports' buffers and no flops.
set full_kinds $::env(LRE_SPARE_KINDS)
if {[info exists ::env(LRE_TOP_PLAN)]} {
  source $::env(LRE_TOP_PLAN)
  set slices [top_slices]
  set strip_south [expr {round(min([dict get $slices 2 lly], [dict get $slices 3 lly]) * $dbu)}]
  set spine_south [expr {round(max([dict get $slices 2 ury], [dict get $slices 3 ury]) * $dbu)}]
  set spine_north [expr {round(min([dict get $slices 0 lly], [dict get $slices 1 lly]) * $dbu)}]
  set strip_north [expr {round(max([dict get $slices 0 ury], [dict get $slices 1 ury]) * $dbu)}]
  set edge_kinds $::env(LRE_SPARE_EDGE_KINDS)
  set regions [list \
    [list spine [$core xMin] $spine_south [$core xMax] $spine_north $full_kinds every] \
    [list south [$core xMin] [$core yMin] [$core xMax] $strip_south $edge_kinds occupied] \
    [list north [$core xMin] $strip_north [$core xMax] [$core yMax] $edge_kinds occupied]]
} else {
  set regions [list [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax] $full_kinds occupied]]
}

# Kinds from the approved list alone
set kinds [lsort -unique [concat $::env(LRE_SPARE_TIE) {*}[lmap region $regions {lindex $region 5}]]]
foreach name $kinds {
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    error "spare_cells: no cell $name in the library"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      error "spare_cells: $name is not an approved cell"
    }
  }
}

# Standard cells by centre and region. A cell that stands outside every region
# (a scan enable buffer over a slice, at the middle of its loads) is left to
# legalization, which takes it into the nearest rows.
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lappend cells [list $x $y $region]
      break
    }
  }
}

# Fewest boxes over a region whose half diagonal is within the radius
proc spare_grid {width height radius} {
  set best {}
  for {set rows 1} {$rows <= 64} {incr rows} {
    set half_height [expr {$height / (2.0 * $rows)}]
    if {$half_height >= $radius} {
      continue
    }
    set half_width [expr {sqrt($radius * $radius - $half_height * $half_height)}]
    set columns [expr {int(ceil($width / (2.0 * $half_width)))}]
    if {$best eq "" || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
      set best [list $rows $columns]
    }
  }
  return $best
}

# Free row spans by row, less the hard placement blockages (the channels between
# slices). The soft ones are the global placer's guides around the macros, which
# cover the ring strips and which legalization does not see.
set ::spare_free [dict create]
set ::spare_orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] || [$area yMin] >= [$box yMax] || [$area yMax] <= [$box yMin]} {
      continue
    }
    set kept {}
    foreach span $spans {
      lassign $span x0 x1
      if {[$area xMin] > $x0} {
        lappend kept [list $x0 [expr {min($x1, [$area xMin])}]]
      }
      if {[$area xMax] < $x1} {
        lappend kept [list [expr {max($x0, [$area xMax])}] $x1]
      }
    }
    set spans $kept
  }
  dict lappend ::spare_free [$box yMin] {*}$spans
  dict set ::spare_orients [$box yMin] [$row getOrient]
}

proc spans_overlap {first second} {
  set common {}
  foreach a $first {
    foreach b $second {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 > $x0} {
        lappend common [list $x0 $x1]
      }
    }
  }
  return $common
}

# Nearest place to (x, y) inside the region for a block over one or two rows, on
# the site grid and clear of the groups placed so far: its left edge and its
# lower row, or nothing
proc spare_slot {x y width lanes region} {
  lassign $region y0 y1
  set height [$::spare_site getHeight]
  set step [$::spare_site getWidth]
  set best {}
  dict for {row_y spans} $::spare_free {
    if {$row_y < $y0 || $row_y + $lanes * $height > $y1} {
      continue
    }
    set above [expr {$row_y + $height}]
    if {$lanes == 2} {
      if {![dict exists $::spare_free $above]} {
        continue
      }
      set spans [spans_overlap $spans [dict get $::spare_free $above]]
    }
    foreach span $spans {
      lassign $span x0 x1
      set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
      set left [expr {$x0 + (($left - $x0 + $step - 1) / $step) * $step}]
      if {$left + $width > $x1} {
        continue
      }
      set distance [expr {hypot($left + $width / 2.0 - $x, $row_y + $lanes * $height / 2.0 - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $left $row_y]
      }
    }
  }
  return [lrange $best 1 2]
}

# Takes a block out of the free spans, with a site to spare on each side
proc spare_take {left right row_y lanes} {
  set step [$::spare_site getWidth]
  set left [expr {$left - $step}]
  set right [expr {$right + $step}]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set y [expr {$row_y + $lane * [$::spare_site getHeight]}]
    set kept {}
    foreach span [dict get $::spare_free $y] {
      lassign $span x0 x1
      if {$right <= $x0 || $left >= $x1} {
        lappend kept $span
        continue
      }
      if {$left > $x0} {
        lappend kept [list $x0 $left]
      }
      if {$right < $x1} {
        lappend kept [list $right $x1]
      }
    }
    dict set ::spare_free $y $kept
  }
}

# One group near (x, y) in its region: the tie-low cell and the kinds, widest
# first, in two rows of about equal width, or in one row where the region has
# no two rows together (the top's north strip). Every input is on the tie net.
# Returns the group's centre.
set ::spare_groups {}
proc spare_group {x y kinds region} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set height [$::spare_site getHeight]
  set number [format g%03d [llength $::spare_groups]]
  set masters [lmap name [concat $::env(LRE_SPARE_TIE) $kinds] {$db findMaster $name}]
  set masters [lsort -decreasing -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} $masters]
  foreach lanes {2 1} {
    set rows [lrepeat $lanes {}]
    set widths [lrepeat $lanes 0]
    foreach master $masters {
      set lane [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
      lset widths $lane [expr {[lindex $widths $lane] + [$master getWidth]}]
      lset rows $lane [concat [lindex $rows $lane] $master]
    }
    set width [tcl::mathfunc::max {*}$widths]
    set slot [spare_slot $x $y $width $lanes $region]
    if {$slot ne ""} {
      break
    }
  }
  if {$slot eq ""} {
    error "spare_cells: no free row in the region for a group near ($x, $y)"
  }
  lassign $slot left row_y
  spare_take $left [expr {$left + $width}] $row_y $lanes

  set net [odb::dbNet_create $block "spare_${number}_tie"]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_y [expr {$row_y + $lane * $height}]
    set lane_x $left
    foreach master [lindex $rows $lane] {
      regsub {_[0-9]+$} [regsub {^sg13g2_} [$master getName] ""] "" kind
      set inst [odb::dbInst_create $block $master "spare_${number}_$kind"]
      $inst setOrient [dict get $::spare_orients $lane_y]
      $inst setLocation $lane_x $lane_y
      $inst setPlacementStatus PLACED
      set lane_x [expr {$lane_x + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || ([$iterm isOutputSignal] && [$master getName] eq $::env(LRE_SPARE_TIE))} {
          $iterm connect $net
        }
      }
    }
  }
  set centre [list [expr {$left + $width / 2}] [expr {$row_y + $lanes * $height / 2}]]
  lappend ::spare_groups $centre
  return $centre
}

# Grid of each region. A box without cells (the strips away from the ring ports)
# takes no group, except in the top's spine: the diodes at the slice edges and
# the repair buffers come after this step and can fill a box that is empty now.
set planned {}
foreach region $regions {
  lassign $region name x0 y0 x1 y1 kinds boxes
  lassign [spare_grid [expr {$x1 - $x0}] [expr {$y1 - $y0}] $radius] rows columns
  set box_width [expr {($x1 - $x0) / double($columns)}]
  set box_height [expr {($y1 - $y0) / double($rows)}]
  set occupied [dict create]
  foreach cell $cells {
    lassign $cell x y cell_region
    if {$cell_region eq $region} {
      dict set occupied [expr {int(($y - $y0) / $box_height)}],[expr {int(($x - $x0) / $box_width)}] 1
    }
  }
  set made 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {$boxes eq "every" || [dict exists $occupied $row,$column]} {
        spare_group [expr {round($x0 + ($column + 0.5) * $box_width)}] [expr {round($y0 + ($row + 0.5) * $box_height)}] \
          $kinds [list $y0 $y1]
        incr made
      }
    }
  }
  lappend planned [format "%s: %d x %d boxes of %.1f x %.1f um, %d groups" $name $rows $columns \
    [expr {$box_width / $dbu}] [expr {$box_height / $dbu}] $made]
}

# A group moved off its box centre (beside an SRAM, say) can leave cells beyond
# the radius: the farthest such cell then gets a group of its own, until none is left
set nearest [lmap cell $cells {
  set distance Inf
  foreach centre $::spare_groups {
    set distance [expr {min($distance, hypot([lindex $centre 0] - [lindex $cell 0], [lindex $centre 1] - [lindex $cell 1]))}]
  }
  set distance
}]
set added 0
while {$added < 32} {
  set farthest [tcl::mathfunc::max {*}$nearest]
  if {$farthest <= $radius} {
    break
  }
  lassign [lindex $cells [lsearch -exact -real $nearest $farthest]] x y region
  lassign $region name x0 y0 x1 y1 kinds
  lassign [spare_group $x $y $kinds [list $y0 $y1]] group_x group_y
  set nearest [lmap distance $nearest cell $cells {
    expr {min($distance, hypot($group_x - [lindex $cell 0], $group_y - [lindex $cell 1]))}
  }]
  incr added
}

# Supplies first, since a dont_touch cell takes no new connection
global_connect
set count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr count
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
}
foreach line $planned {
  puts "spare_cells: $line"
}
puts "spare_cells: [llength $::spare_groups] groups, $added of them for cells beyond the radius, $count cells"
puts [format "spare_cells: farthest cell %.1f um from a group centre" [expr {[tcl::mathfunc::max {*}$nearest] / $dbu}]]
