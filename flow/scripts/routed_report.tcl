# Facts of a routed level for tests/check_routed.py, one view a session

set view $::env(LRE_VIEW)
set report [open $::env(LRE_ROUTED_REPORT) a]

proc emit {line} {
  puts $::report $line
  flush $::report
}

# Each line of a tool's messages goes out under a prefix, so that the reader sees every one
proc emit_captured {prefix text} {
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {[string trim $line] ne ""} {
      emit "$prefix $line"
    }
  }
}

# A net is tied when a tie cell drives it, directly or through a few buffers or
# inverters, which timing repair may put on a spare group's tie net
proc tied_net {net depth} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {$depth > 0 && [regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [tied_net [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return 0
}

emit "begin $view $::env(LRE_ODB)"

# Views of every corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(LRE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints, as read after the tree is built
# The flow's view (no SIGNOFF_MODE) leaves test_mode free and false, which leaves the
# clock gates' test enables untimed, so endpoints are judged only in sign-off's modes.
set ::clock_tree_built 1
if {$view ne "flow"} {
  set ::SIGNOFF_MODE $view
}
emit "sdc $::env(LRE_SDC)"
utl::redirectStringBegin
set failed [catch {read_sdc $::env(LRE_SDC)} message]
emit_captured sdc-message [utl::redirectStringEnd]
if {$failed} {
  emit "sdc-message Error: [lindex [split $message "\n"] 0]"
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

if {$view ne "flow"} {
  utl::redirectStringBegin
  check_setup -verbose
  set checks [utl::redirectStringEnd]
  emit_captured check-setup $checks

  # An input with no input delay still counts as constrained where a set_max_delay
  # bounds its paths, as for the asynchronous reset. The router's timer also lists
  # input ports that drive nothing as endpoints, which sign-off's timer does not.
  set listing {}
  foreach line [split $checks "\n"] {
    if {[regexp {^\S} $line]} {
      set listing {}
      regexp {input ports? missing set_input_delay|unconstrained endpoints?|unclocked register/latch pins?} $line listing
    } elseif {$listing ne "" && [string trim $line] ne ""} {
      set name [string trim $line]
      # A free spare flop (no net on its outputs) has its clock pin on its group's tie cell
      if {[string match unclocked* $listing]} {
        lassign [split $name /] inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [regexp {^spare_g[0-9]+_} $inst_name]} {
          set free 1
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
              set free 0
            }
          }
          set net [[$inst findITerm $pin_name] getNet]
          if {$free && [tied_net $net 3]} {
            emit "spare-clock $name"
          }
        }
        continue
      }
      set port [get_ports -quiet $name]
      if {[llength $port] != 1} {
        # A block's pin counts as constrained where a set_max_delay bounds the
        # paths into it, as for the slices' reset pins at the top
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && [string match unconstrained* $listing] &&
            [llength [find_timing_paths -to $pin -path_delay max -group_path_count 1]] > 0} {
          emit "timed-endpoint $name"
        }
        continue
      }
      if {[string match input* $listing]} {
        if {[llength [find_timing_paths -from $port -path_delay max -group_path_count 1]] > 0} {
          emit "timed-input $name"
        }
      } else {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT" &&
            ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
          emit "unloaded-port $name"
        }
      }
    }
  }
  emit "end $view"
  close $report
  exit
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_microns {box} {
  return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# Macros
emit "die [box_microns [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    emit "macro [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] [box_microns [$inst getBBox]]"
  }
}

# Supply pins
set supply_types {POWER GROUND}
set supply_pins 0
set supply_faults 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni $supply_types} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq $type} {
      continue
    }
    incr supply_faults
    if {$supply_faults > 100} {
      continue
    }
    if {$net eq "NULL"} {
      emit "supply-open [$inst getName] [[$iterm getMTerm] getName]"
    } else {
      emit "supply-wrong [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
    }
  }
}
emit "supply-pins $supply_pins"
emit "supply-faults $supply_faults"

# Signal nets
# A net of two or more pins needs wire, unless its pins touch, as a port laid on the
# pin of a block does.
proc pins_touch {boxes} {
  set joined [list [lindex $boxes 0]]
  set others [lrange $boxes 1 end]
  set grown 1
  while {$grown && [llength $others] > 0} {
    set grown 0
    set left {}
    foreach box $others {
      set touches 0
      foreach inside $joined {
        if {[$box xMin] <= [$inside xMax] && [$inside xMin] <= [$box xMax] &&
            [$box yMin] <= [$inside yMax] && [$inside yMin] <= [$box yMax]} {
          set touches 1
          break
        }
      }
      if {$touches} {
        lappend joined $box
        set grown 1
      } else {
        lappend left $box
      }
    }
    set others $left
  }
  return [expr {[llength $others] == 0}]
}

set signal_nets 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in $supply_types} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {[pins_touch $boxes]} {
    emit "touching [$net getName]"
    continue
  }
  incr unrouted
  if {$unrouted <= 100} {
    emit "unrouted [$net getName]"
  }
}
emit "signal-nets $signal_nets"
emit "unrouted-count $unrouted"
set routed [design_is_routed]
emit "design-is-routed $routed"

# Router violations: the detailed router's own report, then a check of this database
if {[file exists $::env(LRE_DRC_REPORT)]} {
  set stream [open $::env(LRE_DRC_REPORT)]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  emit "drc-router $violations $::env(LRE_DRC_REPORT)"
} else {
  emit "drc-router missing $::env(LRE_DRC_REPORT)"
}
set drc_file [file rootname $::env(LRE_ROUTED_REPORT)]_drc.rpt
file delete $drc_file
drt::check_drc -output_file $drc_file
set stream [open $drc_file]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
emit "drc-check $violations $drc_file"

# Parasitics as sign-off reads them once the design is routed, else estimated from
# the global routes. Extraction refuses a layout with shorts. The slack is then still
# told from estimates, so that the report shows it, but the checker does not judge it.
set extracted 0
if {$routed} {
  source $::env(LRE_SIGNOFF_PARASITICS_TCL)
  set spef [file rootname $::env(LRE_ROUTED_REPORT)].spef
  if {[catch {
    read_signoff_parasitics $::env(RCX_RULES) $spef $::env(CORNERS)
    file delete $spef {*}[glob -nocomplain [file rootname $spef]_*.spef]
  } message]} {
    emit "parasitics-fault [lindex [split $message "\n"] 0]"
  } else {
    set extracted 1
    emit "parasitics extracted"
  }
}
if {!$extracted} {
  if {![catch {estimate_parasitics -global_routing}]} {
    emit "parasitics global-route"
  } elseif {![catch {estimate_parasitics -placement}]} {
    emit "parasitics placement"
  } else {
    emit "parasitics none"
  }
}

# Worst slack of every corner
foreach corner $::env(CORNERS) {
  emit "slack setup $corner [sta::worst_slack -max -corner $corner]"
  emit "slack hold $corner [sta::worst_slack -min -corner $corner]"
}

emit "end $view"
close $report
