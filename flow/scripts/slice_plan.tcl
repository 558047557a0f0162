# Strip plan of the slice, shared by macro and pin placement

# SRAM instances by role: the queue by its master, ways and windows by the word
# and number in their path (u_way2, g_win1 and the like)
proc slice_srams {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
      dict lappend found queue,0 $inst
    } elseif {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
      set role ""
      foreach {word kind} [list $::env(LRE_WINDOW_NAME) window $::env(LRE_WAY_NAME) way] {
        if {[regexp "${word}\\D*(\\d+)" $name -> index]} {
          set role $kind
          break
        }
      }
      if {$role eq ""} {
        error "slice_plan: $name is neither a way nor a window SRAM"
      }
      dict lappend found $role,$index $inst
    }
  }
  dict for {key insts} $found {
    if {[llength $insts] != 1} {
      error "slice_plan: [llength $insts] SRAMs for $key"
    }
  }
  return $found
}

# West to east: the table pairs (ways 0 and 1, windows, ways 2 and 3), each turned
# so that its pins face a shared channel, then the queue facing the east region.
# A pair member whose pins face east is followed by the channel, one whose pins
# face west by the gap to the next strip's back.
proc slice_plan {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set row [lindex [$block getRows] 0]
  set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
  set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]
  set core_llx [expr {[$core xMin] / double($dbu)}]
  set core_lly [expr {[$core yMin] / double($dbu)}]
  set die_top [expr {[$die yMax] / double($dbu)}]

  set found [slice_srams]
  set groups {
    {{way 0} {way 1}} {{window 0} {window 1}} {{way 2} {way 3}} {{queue 0}}
  }
  set order {}
  foreach group $groups {
    set side east
    foreach member $group {
      if {[dict exists $found [join $member ,]]} {
        lappend order [list {*}$member $side]
        set side west
      }
    }
  }

  # Strip bottom on a row edge, with the band under the north edge at most LRE_BAND
  set strip_height 0.0
  dict for {key insts} $found {
    set strip_height [expr {max($strip_height, [[[lindex $insts 0] getMaster] getWidth] / double($dbu))}]
  }
  set rows_below [expr {ceil(($die_top - $::env(LRE_BAND) - $strip_height - $core_lly) / $row_height)}]
  set y [expr {$core_lly + $rows_below * $row_height}]

  set strips {}
  set x $core_llx
  foreach entry $order {
    lassign $entry role index side
    set inst [dict get $found $role,$index]
    set width [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set x [expr {$core_llx + ceil(($x - $core_llx) / $site_width - 1e-6) * $site_width}]
    lappend strips [dict create role $role index $index side $side inst $inst \
      llx $x lly $y urx [expr {$x + $width}] ury [expr {$y + $strip_height}]]
    set gap [expr {$side eq "east" ? $::env(LRE_PAIR_CHANNEL) : $::env(LRE_BACK_GAP)}]
    set x [expr {$x + $width + $gap}]
  }
  set last [lindex $strips end]
  return [dict create strips $strips east_x [expr {[dict get $last urx] + $::env(LRE_HALO_X)}]]
}
