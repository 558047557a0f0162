# Antenna diodes at the edges of the hardened slices

# The slice's abstract carries no antenna areas, and the gates behind a slice pin
# reach their own diodes only through the slice's upper metal. So a long top wire
# can charge them, or a top gate that a slice output drives, beyond the rule while
# check_antennas sees nothing. We put one diode beside every slice input pin and
# beside every top gate input on a slice output's net, before global routing.
# Clock nets are left to the tree that is already built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_antennanp]
if {$master eq "NULL"} {
  error "slice_diodes: the library has no sg13g2_antennanp"
}
set width [$master getWidth]
set height [$master getHeight]
set halo_x [expr {round($::env(LRE_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(LRE_HALO_Y) * $dbu)}]

proc add_edge_diode {block master net x y} {
  set diode [odb::dbInst_create $block $master "edge_diode_$::slice_diode_count"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::slice_diode_count
}

# Slices and their pins
set ::slice_diode_count 0
set slices 0
set slice_inputs 0
set driven_gates 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getType] ne "BLOCK"} {
    continue
  }
  incr slices
  set outline [$slice getBBox]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }

    # Input pin: a diode just outside the nearest slice edge, beyond the halo
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set edges [list \
        [expr {$y - [$outline yMin]}] [list $x [expr {[$outline yMin] - $halo_y - $height}]] \
        [expr {[$outline yMax] - $y}] [list $x [expr {[$outline yMax] + $halo_y}]] \
        [expr {$x - [$outline xMin]}] [list [expr {[$outline xMin] - $halo_x - $width}] $y] \
        [expr {[$outline xMax] - $x}] [list [expr {[$outline xMax] + $halo_x}] $y]]
      set nearest [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
      add_edge_diode $block $master $net {*}$nearest
      incr slice_inputs
      continue
    }

    # Output pin: a diode beside each top gate that it drives
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {![$load isInputSignal] || ![[$gate getMaster] isCore]} {
        continue
      }
      set origin [$gate getLocation]
      add_edge_diode $block $master $net \
        [expr {[lindex $origin 0] + [[$gate getMaster] getWidth]}] [lindex $origin 1]
      incr driven_gates
    }
  }
}
if {$slices == 0 || $slice_inputs == 0} {
  error "slice_diodes: found $slices slices and $slice_inputs slice inputs"
}

# Supplies and legal sites
global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

set loose 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  error "slice_diodes: $loose diode supply pins on no net after global_connect"
}
puts "slice_diodes: $::slice_diode_count diodes, $slice_inputs at inputs of $slices slices, $driven_gates at gates that slice outputs drive"
