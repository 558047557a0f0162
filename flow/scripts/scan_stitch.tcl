# Scan stitching by location, after a first global placement

set block [ord::get_db_block]

# The pins are fixed, so the flow skips its first placement: stitching needs one
log_cmd global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

proc center {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Removes the cells that drove only a net left without loads (the tie-off of a scan output)
proc prune {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK"} {
      return
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    prune $input
  }
}

# Clock of each scan flop, by the clocks that reach its clock pin
set domains [dict create]
foreach spec $::env(LRE_SCAN_CHAINS) {
  lassign [split $spec :] clock range
  lassign [split $range -] first last
  if {$last eq ""} {
    set last $first
  }
  dict set domains $clock {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    dict lappend domains $clock $chain
  }
}
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict size $domains] == 1} {
    set clocks [dict keys $domains]
  } else {
    set clocks {}
    foreach clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks] {
      lappend clocks [get_name $clock]
    }
    set clocks [lsort -unique $clocks]
  }
  if {[llength $clocks] != 1 || ![dict exists $domains $clocks]} {
    error "scan_stitch: [$inst getName] is clocked by '$clocks'"
  }
  dict lappend flops $clocks $inst
}

# Each clock's flops are cut into equal chains from west to east. A chain runs in
# columns, north and back south, so both of its ends lie near the inner edge.
set columns 4
set chains [dict create]
foreach clock [dict keys $domains] {
  set members [lsort -command {apply {{a b} {expr {[center $a x] - [center $b x]}}}} [dict get $flops $clock]]
  set numbers [dict get $domains $clock]
  set total [llength $members]
  set count [llength $numbers]
  for {set i 0} {$i < $count} {incr i} {
    set group [lrange $members [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    set size [llength $group]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set slice [lrange $group [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
      set slice [lsort -command {apply {{a b} {expr {[center $a y] - [center $b y]}}}} $slice]
      if {$column % 2} {
        set slice [lreverse $slice]
      }
      lappend order {*}$slice
    }

    # A synchronizer stage never ends a chain, since scan_out would fan out its metastable output
    if {[regexp $::env(LRE_SYNC_PATTERN) [[lindex $order end] getName]]} {
      for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
        if {![regexp $::env(LRE_SYNC_PATTERN) [[lindex $order $k] getName]]} {
          set last [lindex $order $k]
          set order [concat [lreplace $order $k $k] [list $last]]
          break
        }
      }
    }
    dict set chains [lindex $numbers $i] [list $clock $order]
  }
}

# Stitch: scan_in to the first SCD, each Q to the next SCD, the last Q to scan_out
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock order
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      $data disconnect
    }
    $data connect $previous
    set previous [output_net $inst]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    prune $old
  }
  $port connect $previous
  puts "scan_stitch: chain $chain on $clock, [llength $order] flops"
}

# The enable gets its own tree on the global placement, so the placer leaves it alone
[[$block findBTerm scan_en] getNet] setDoNotTouch 1

# Chain definitions for test, in the scan section syntax of DEF
set handoff [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME).scandef w]
puts $handoff "SCANCHAINS [dict size $chains] ;"
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock order
  puts $handoff "- chain$chain"
  puts $handoff "  + START PIN scan_in\[$chain\]"
  puts $handoff "  + ORDERED"
  foreach inst $order {
    puts $handoff "    [$inst getName] ( IN SCD ) ( OUT Q )"
  }
  puts $handoff "  + STOP PIN scan_out\[$chain\]"
  puts $handoff "  + PARTITION $clock ;"
}
puts $handoff "END SCANCHAINS"
close $handoff
