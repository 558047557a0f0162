# Queries and edits for ECO scripts: registers, decodes, spare cells and new cells

namespace eval eco {
  variable touched {}
  variable used {}
  variable added {}
  variable log {}
}

proc eco::note {text} {
  variable log
  lappend log $text
  puts "ECO: $text"
}

proc eco::block {} {
  return [ord::get_db_block]
}

# A net by its name in the netlist, where brackets of a flat name are escaped in the database
proc eco::net {name} {
  set net [[eco::block] findNet $name]
  if {$net eq "NULL"} {
    set net [[eco::block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc eco::touch {net} {
  variable touched
  if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}

proc eco::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The register of an RTL name and bit, as synthesis named it (NAME[BIT] with a suffix
# of its cell). The database escapes the brackets of such flat names.
proc eco::register {name bit} {
  set wanted "$name\[$bit\]"
  set found {}
  foreach inst [[eco::block] getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {$inst_name eq $wanted || [string first "$wanted\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: [llength $found] registers named $wanted"
  }
  return [lindex $found 0]
}

proc eco::iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# Nets that carry INPUTS == VALUE, as {net polarity} pairs, from the netlist as it stands
proc eco::decode_nets {inputs value} {
  set netlist [file join $::env(LRE_ECO_WORK) eco_query.v]
  write_verilog $netlist
  set libraries $::env([string toupper [lindex $::env(CORNERS) 0]]_LIB_FILES)
  set lines [exec $::env(PYTHON_EXE) $::env(LRE_ECO_QUERY) --netlist $netlist --top $::env(DESIGN_NAME) \
    --lib {*}$libraries --inputs $inputs --value $value]
  set pairs {}
  foreach line [split $lines "\n"] {
    if {[llength $line] == 2} {
      lappend pairs [list [eco::net [string trim [lindex $line 0] "\\ "]] [lindex $line 1]]
    }
  }
  return $pairs
}

# The decode's net whose driver lies nearest a point, preferring the true polarity at equal distance
proc eco::nearest_decode {inputs value point} {
  set best {}
  set best_distance {}
  foreach pair [eco::decode_nets $inputs $value] {
    lassign $pair net polarity
    set driver [eco::driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set distance [eco::distance [eco::center [$driver getInst]] $point]
    if {$polarity eq "inverted"} {
      set distance [expr {$distance + 1}]
    }
    if {$best eq {} || $distance < $best_distance} {
      set best $pair
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "ECO: no driven net carries $inputs == $value"
  }
  eco::note "decode $inputs == $value on net [[lindex $best 0] getName] ([lindex $best 1])"
  return $best
}

proc eco::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco::signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

# A spare is free while its output pin is on no net
proc eco::free_spares {} {
  variable used
  set spares {}
  foreach inst [[eco::block] getInsts] {
    if {[string match spare_* [$inst getName]] && [lsearch -exact $used $inst] < 0} {
      set outputs [eco::signal_pins $inst OUTPUT]
      if {[llength $outputs] == 1 && [[lindex $outputs 0] getNet] eq "NULL"} {
        lappend spares $inst
      }
    }
  }
  return $spares
}

# Liberty function of a master's output as a Tcl expression over v(PIN)
proc eco::function {master} {
  set cell [lindex [get_lib_cells -quiet $master] 0]
  if {$cell eq {}} {
    return {}
  }
  set pins [get_lib_pins -of_objects $cell]
  set inputs {}
  set expression {}
  foreach pin $pins {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      lappend inputs [get_property $pin name]
    } elseif {$direction eq "output"} {
      if {$expression ne {}} {
        return {}
      }
      set expression [get_property $pin function]
    }
  }
  if {$expression eq {} || [regexp {I?Q} $expression]} {
    return {}
  }
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {$v(\1)} expression
  set expression [string map {* " && " + " || " ^ " ^ "} $expression]
  return [list $inputs $expression]
}

# Truth table of an expression over named inputs, one bit per input pattern
proc eco::table {inputs expression} {
  set table 0
  set count [llength $inputs]
  for {set pattern 0} {$pattern < (1 << $count)} {incr pattern} {
    for {set position 0} {$position < $count} {incr position} {
      set v([lindex $inputs $position]) [expr {($pattern >> $position) & 1}]
    }
    if {[expr $expression]} {
      set table [expr {$table | (1 << $pattern)}]
    }
  }
  return $table
}

# Cells of one or two gates that give FUNCTION (a Tcl expression over v(NAME)) of
# the given sources, each {NAME net polarity}. Gates come from the free spares, and
# in an all-layer ECO also from NEW_MASTERS as new cells. The fewest gates win, then
# the spares nearest POINT. The chosen gates are wired and their output net returned.
proc eco::realize {function sources point {new_masters {}}} {
  set names {}
  foreach source $sources {
    lappend names [lindex $source 0]
  }
  set wanted [eco::table $names $function]

  # What each source net carries, as a table over the names
  set signals {}
  foreach source $sources {
    lassign $source name net polarity
    set expression "\$v($name)"
    if {$polarity eq "inverted"} {
      set expression "!\$v($name)"
    }
    lappend signals [list [eco::table $names $expression] $net]
  }

  # Gates on offer: a free spare of each master, or a new cell
  set offers {}
  foreach inst [eco::free_spares] {
    dict lappend offers [[$inst getMaster] getName] $inst
  }
  foreach master $new_masters {
    if {![dict exists $offers $master]} {
      dict set offers $master {}
    }
  }

  # One gate on the sources, or an inverter on a source ahead of it, or one after it
  set inverters {}
  dict for {master insts} $offers {
    lassign [eco::function $master] inputs expression
    if {$inputs eq {A} && [eco::table A $expression] == 1} {
      lappend inverters $master
    }
  }
  set best {}
  set size [llength $names]
  set all [expr {(1 << (1 << $size)) - 1}]
  dict for {master insts} $offers {
    lassign [eco::function $master] inputs expression
    if {[llength $inputs] != $size || $size > 3} {
      continue
    }
    foreach order [eco::orders [llength $signals]] {
      foreach invert_in [concat {{}} [eco::indices $size]] {
        foreach invert_out {0 1} {
          set gates [expr {1 + ($invert_in ne {}) + $invert_out}]
          if {$gates > 2 || ($gates > 1 && $inverters eq {})} {
            continue
          }
          if {$best ne {} && [lindex $best 0] < $gates} {
            continue
          }
          set table [eco::compose $expression $inputs $signals $order $invert_in $all]
          if {$invert_out} {
            set table [expr {$table ^ $all}]
          }
          if {$table != $wanted} {
            continue
          }
          set distance [eco::offer_distance $master $point]
          if {$gates > 1} {
            set distance [expr {$distance + [eco::offer_distance [lindex $inverters 0] $point]}]
          }
          if {$best eq {} || $gates < [lindex $best 0] || $distance < [lindex $best 5]} {
            set best [list $gates $master $order $invert_in $invert_out $distance]
          }
        }
      }
    }
  }
  if {$best eq {}} {
    error "ECO: no free spare or pair of spares gives $function"
  }
  lassign $best gates master order invert_in invert_out
  set inverter [lindex $inverters 0]

  # Wire the chosen gates
  set gate [eco::take $master $point]
  lassign [eco::function $master] inputs
  foreach pin $inputs position $order index [eco::indices $size] {
    set net [lindex $signals $position 1]
    if {$invert_in ne {} && $index == $invert_in} {
      set net [eco::gate_net [eco::take $inverter $point] [list $net]]
    }
    eco::connect [eco::iterm $gate $pin] $net
  }
  set output [eco::output_net $gate]
  if {$invert_out} {
    set output [eco::gate_net [eco::take $inverter $point] [list $output]]
  }
  return $output
}

proc eco::indices {count} {
  set list {}
  for {set index 0} {$index < $count} {incr index} {
    lappend list $index
  }
  return $list
}

# Distance from a point to the nearest free spare of a master; a new cell counts as there
proc eco::offer_distance {master point} {
  set best 0
  set found 0
  foreach inst [eco::free_spares] {
    if {[[$inst getMaster] getName] eq $master} {
      set distance [eco::distance [eco::center $inst] $point]
      if {!$found || $distance < $best} {
        set best $distance
        set found 1
      }
    }
  }
  return $best
}

# Every order of the sources on a gate's inputs
proc eco::orders {count} {
  if {$count == 1} {
    return {{0}}
  }
  set orders {}
  foreach first [eco::indices $count] {
    foreach rest [eco::orders [expr {$count - 1}]] {
      set tail {}
      foreach index $rest {
        lappend tail [expr {$index >= $first ? $index + 1 : $index}]
      }
      lappend orders [concat $first $tail]
    }
  }
  return $orders
}

# Table of a gate whose inputs take the sources in ORDER, one of them inverted
proc eco::compose {expression inputs signals order invert_in all} {
  set count [llength $signals]
  set table 0
  for {set pattern 0} {$pattern < (1 << $count)} {incr pattern} {
    foreach pin $inputs position $order index [eco::indices [llength $inputs]] {
      set value [expr {([lindex $signals $position 0] >> $pattern) & 1}]
      if {$invert_in ne {} && $index == $invert_in} {
        set value [expr {!$value}]
      }
      set v($pin) $value
    }
    if {[expr $expression]} {
      set table [expr {$table | (1 << $pattern)}]
    }
  }
  return $table
}

# The free spare of a master nearest a point, or a new cell there when none is free
proc eco::take {master point} {
  variable used
  variable added
  set best NULL
  set best_distance {}
  foreach inst [eco::free_spares] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set distance [eco::distance [eco::center $inst] $point]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best ne "NULL"} {
    lappend used $best
    # Spares are dont_touch until taken, so that no step of the flow sizes or removes them
    $best setDoNotTouch 0
    eco::note "spare [$best getName] ($master) at [eco::center $best], [format %.1f [expr {$best_distance / 1000.0}]] um from the target"
    return $best
  }
  if {$::env(LRE_ECO_KIND) ne "all"} {
    error "ECO: no free spare $master, and a metal-only change adds no cell"
  }
  set name "eco_[llength $added]_$master"
  set inst [odb::dbInst_create [eco::block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  lappend added $inst
  lappend used $inst
  eco::note "new cell $name ($master) near $point"
  return $inst
}

# Join a pin to a net, with its old net's wiring to be made again
proc eco::connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco::touch $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  eco::touch $net
}

proc eco::output_net {inst} {
  set output [lindex [eco::signal_pins $inst OUTPUT] 0]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [eco::block] "eco_[$inst getName]"]
    $output connect $net
  }
  eco::touch $net
  return $net
}

# A one-input gate on NETS, returning its output net
proc eco::gate_net {inst nets} {
  foreach iterm [eco::signal_pins $inst INPUT] net $nets {
    eco::connect $iterm $net
  }
  return [eco::output_net $inst]
}
