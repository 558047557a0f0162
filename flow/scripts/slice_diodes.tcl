# Antenna diodes at the slices' inner-edge inputs
# The slice's abstract gives each pin's gate area, but the gates behind an input pin
# are joined to their own diodes only through the slice's upper metal, so a long
# wire of the top can charge them beyond the rule before that layer is made. A diode
# on the top's side of each input pin protects them; detailed placement legalizes it.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
if {$master eq "NULL"} {
  error "slice_diodes: the library has no sg13g2_antennanp"
}
set height [$master getHeight]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

set added 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getType] ne "BLOCK" || [[$slice getMaster] getName] ne "lre_slice"} {
    continue
  }
  set outline [$slice getBBox]
  set north [expr {[$outline yMin] > $middle}]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set inner [expr {$north ? $y - [$outline yMin] : [$outline yMax] - $y}]
    if {$inner > [$outline dy] / 2} {
      continue
    }
    set diode [odb::dbInst_create $block $master "slice_diode_$added"]
    [$diode findITerm A] connect $net
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {$north ? [$outline yMin] - $height : [$outline yMax]}]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr added
  }
}
if {$added == 0} {
  error "slice_diodes: no slice input found"
}
puts "slice_diodes: $added diodes at slice inputs"
