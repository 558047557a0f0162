# ECO on a level's routed database: the change, then routing of the nets that it touched

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LRE_ECO_START_ODB)
read_sdc $::env(LRE_ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(LRE_ECO_PROCS)

set block [ord::get_db_block]
set kind $::env(LRE_ECO_KIND)
if {$kind ni {metal all}} {
  error "ECO: kind $kind is neither metal nor all"
}

# Cells and places before the change
proc placement {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set before [placement $block]

# Routing layers and their capacity, as the flow's global route set them
foreach setting {FASTROUTE_TCL LRE_GLOBAL_ROUTE_TCL} {
  if {[info exists ::env($setting)] && $::env($setting) ne ""} {
    source $::env($setting)
  }
}

# New cells need the rows that fill holds
if {$kind eq "all"} {
  remove_fillers
}

global_route -start_incremental
source $::env(LRE_ECO_SCRIPT)

# New cells are legalized among the old ones, which stay where they are
if {$kind eq "all" && [llength $eco::added] > 0} {
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $eco::added $inst] < 0} {
      dict set statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  foreach inst $eco::added {
    foreach iterm [$inst getITerms] {
      eco::touch [$iterm getNet]
    }
  }
}

# Wires of the touched nets are made again
set signal_nets {}
foreach net $eco::touched {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_nets $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# A metal-only change cures antennas with metal alone, so that no diode is added
set route_options [list -output_drc $::env(LRE_ECO_WORK)/eco_route_drc.rpt]
if {$kind eq "metal"} {
  lappend route_options -bridge_antennas
}
detailed_route {*}$route_options

if {$kind eq "all"} {
  filler_placement $::env(FILL_CELLS)
}
global_connect

# What changed. A metal-only change that added, removed or moved a cell stops here.
set after [placement $block]
set added {}
set removed {}
set moved {}
dict for {name place} $after {
  if {![dict exists $before $name]} {
    lappend added $name
  } elseif {[dict get $before $name] ne $place} {
    lappend moved $name
  }
}
dict for {name place} $before {
  if {![dict exists $after $name]} {
    lappend removed $name
  }
}
proc is_fill {place} {
  return [expr {[[[ord::get_db] findMaster [lindex $place 0]] getType] eq "CORE_SPACER"}]
}
set fill_changed 0
foreach {list places} [list $added $after $removed $before $moved $after] {
  foreach name $list {
    incr fill_changed [is_fill [dict get $places $name]]
  }
}
set violations 0
if {[file exists $::env(LRE_ECO_WORK)/eco_route_drc.rpt]} {
  set report [open $::env(LRE_ECO_WORK)/eco_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match -nocase "*violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

set summary [open $::env(LRE_ECO_WORK)/eco_changes.txt w]
puts $summary "kind $kind"
foreach line $eco::log {
  puts $summary "note $line"
}
puts $summary "spares_used [llength [lsearch -all -inline -glob [lmap inst $eco::used {$inst getName}] spare_*]]"
foreach inst $eco::used {
  puts $summary "cell [$inst getName] [[$inst getMaster] getName] [eco::center $inst]"
}
puts $summary "cells_added [llength $added]"
puts $summary "cells_removed [llength $removed]"
puts $summary "cells_moved [llength $moved]"
puts $summary "fill_changed $fill_changed"
foreach name $moved {
  if {![is_fill [dict get $after $name]]} {
    puts $summary "moved $name [dict get $before $name] to [dict get $after $name]"
  }
}
puts $summary "nets_rerouted [llength $signal_nets]"
foreach net $signal_nets {
  puts $summary "net [$net getName]"
}
puts $summary "router_violations $violations"
puts $summary "unrouted_nets $unrouted"
close $summary

if {$kind eq "metal" && [llength $added] + [llength $removed] + [llength $moved] > 0} {
  error "ECO: a metal-only change added [llength $added], removed [llength $removed] and moved [llength $moved] cells"
}
if {$unrouted > 0} {
  error "ECO: $unrouted nets have no wire"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
