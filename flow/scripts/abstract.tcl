# Abstract and one corner's timing view of a level, for the level above
set ::env(CORNERS) $::env(LRE_CORNER)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LRE_STAGE).odb

# The project's constraints without the driving cells, which name the slow library
set ::env(SDC_NO_DRIVING_CELL) 1
set ::env(LRE_TIMING_VIEW) 1
read_sdc $::env(LRE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LRE_SPEF_DIR)] && $::env(LRE_SPEF_DIR) ne ""} {
  read_spef $::env(LRE_SPEF_DIR)/$::env(DESIGN_NAME)_$::env(LRE_CORNER).spef
} else {
  estimate_parasitics -placement
}
if {[scan $::env(LRE_STAGE) %d stage] == 1 && $stage >= 4} {
  set_propagated_clock [all_clocks]
}

set name $::env(DESIGN_NAME)
set corner $::env(LRE_CORNER)
write_timing_model -corner $corner -library_name ${name}_$corner $::env(LRE_ABSTRACT_DIR)/${name}_$corner.lib

# Abstract
# The level routes signals up to MAX_ROUTING_LAYER, so each of those layers is
# closed over the whole block but for a notch at each pin, one spacing wider than
# the pin, where the wire from the level above lands. Layers above carry only the
# grid, whose straps are the supply pins, so the level above routes between them.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc rect {box} {
  return "RECT [microns [lindex $box 0]] [microns [lindex $box 1]] [microns [lindex $box 2]] [microns [lindex $box 3]] ;"
}

# Box minus holes, as rectangles: the box is cut into columns at every hole edge,
# and each column keeps the spans that no hole covers
proc subtract {box holes} {
  lassign $box x0 y0 x1 y1
  set cuts [list $x0 $x1]
  foreach hole $holes {
    lappend cuts [lindex $hole 0] [lindex $hole 2]
  }
  set cuts [lsort -integer -unique $cuts]
  set pieces {}
  foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
    set covered {}
    foreach hole $holes {
      if {[lindex $hole 0] <= $left && [lindex $hole 2] >= $right} {
        lappend covered [list [lindex $hole 1] [lindex $hole 3]]
      }
    }
    set y $y0
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span bottom top
      if {$bottom > $y} {
        lappend pieces [list $left $y $right $bottom]
      }
      set y [expr {max($y, $top)}]
    }
    if {$y < $y1} {
      lappend pieces [list $left $y $right $y1]
    }
  }
  return $pieces
}

set lef [open $::env(LRE_ABSTRACT_DIR)/$name.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "UNITS\n  DATABASE MICRONS $::dbu ;\nEND UNITS\n"
puts $lef "MACRO $name"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $name 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"

# Antenna areas of the cells' and macros' pins, from their LEFs
set antenna [dict create]
foreach file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  set stream [open $file]
  set macro ""
  set pin ""
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
      dict set antenna $macro/$pin $kind [expr {max($area, [expr {[dict exists $antenna $macro/$pin $kind] ? [dict get $antenna $macro/$pin $kind] : 0.0}])}]
    }
  }
  close $stream
}

# Each pin carries the gate and diffusion areas that its net reaches inside the
# block, so that the level above counts them when it checks and repairs antennas.
# Without them the top's wires into a slice input look harmless.
proc pin_antenna {bterm antenna} {
  set areas [dict create GATE 0.0 DIFF 0.0]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return $areas
  }
  foreach iterm [$net getITerms] {
    set key [[$iterm getInst] getMaster]
    set key "[$key getName]/[[$iterm getMTerm] getName]"
    foreach kind {GATE DIFF} {
      if {[dict exists $antenna $key $kind]} {
        dict set areas $kind [expr {[dict get $areas $kind] + [dict get $antenna $key $kind]}]
      }
    }
  }
  return $areas
}

# Pins, with the holes that they leave in the closed layers
set holes [dict create]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE [$bterm getSigType] ;"
  if {[$bterm getSigType] eq "SIGNAL"} {
    set areas [pin_antenna $bterm $antenna]
    if {[dict get $areas DIFF] > 0} {
      puts $lef "    ANTENNADIFFAREA [format %.4f [dict get $areas DIFF]] ;"
    }
    if {[dict get $areas GATE] > 0} {
      puts $lef "    ANTENNAMODEL OXIDE1 ;"
      puts $lef "    ANTENNAGATEAREA [format %.4f [dict get $areas GATE]] ;"
    }
  }
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      puts $lef "      LAYER [$layer getName] ;"
      puts $lef "        [rect $box]"
      if {[$layer getRoutingLevel] <= $top_layer} {
        set space [$layer getSpacing]
        dict lappend holes [$layer getName] [list \
          [expr {max([$die xMin], [lindex $box 0] - $space)}] [expr {max([$die yMin], [lindex $box 1] - $space)}] \
          [expr {min([$die xMax], [lindex $box 2] + $space)}] [expr {min([$die yMax], [lindex $box 3] + $space)}]]
      }
    }
    puts $lef "    END"
  }
  puts $lef "  END [$bterm getName]"
}

# Closed layers
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
puts $lef "  OBS"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_layer} {
    continue
  }
  set layer_holes [expr {[dict exists $holes [$layer getName]] ? [dict get $holes [$layer getName]] : {}}]
  puts $lef "    LAYER [$layer getName] ;"
  foreach piece [subtract $outline $layer_holes] {
    puts $lef "      [rect $piece]"
  }
}
puts $lef "  END"
puts $lef "END $name\n\nEND LIBRARY"
close $lef
