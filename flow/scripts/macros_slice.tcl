# SRAM strips of the slice

source $::env(LRE_SLICE_PLAN)

# Side of the instance's bounding box that its signal pins lie on
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr count
    }
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  return [expr {$sum / $count > $middle ? "east" : "west"}]
}

# Place each strip, turned so that its pins face its side
set plan [slice_plan]
foreach strip [dict get $plan strips] {
  set inst [dict get $strip inst]
  set side [dict get $strip side]
  set chosen ""
  foreach orient {R90 MXR90 MYR90 R270} {
    $inst setOrient $orient
    if {[pin_side $inst] eq $side} {
      set chosen $orient
      break
    }
  }
  place_macro -macro_name [$inst getName] -orientation $chosen -exact \
    -location [list [dict get $strip llx] [dict get $strip lly]]
}
