# Flat timing of the top with the four slices as netlists, one corner and one mode a run
#
#   FLAT_TOP_NETLIST=... FLAT_SLICE_NETLIST=... FLAT_TOP_SPEF=... FLAT_SLICE_SPEF=... \
#   FLAT_SDC=flow/sdc/lre_top.sdc FLAT_CORNER=slow SIGNOFF_MODE=func sta -no_init -exit tests/flat_timing.tcl

proc cannot_run {message} {
  puts "flat timing: cannot run: $message"
  exit 2
}

# Runs a command in the caller's scope and returns what it printed
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set output [sta::redirect_string_end]
  if {$status} {
    cannot_run "[lindex $command 0]: $result"
  }
  return $output
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} {
    cannot_run "$name: no file $path"
  }
  return $path
}

# OpenROAD's read_spef -path left copies of a block without parasitics, so only the
# static timer itself is trusted here
if {[llength [info commands ord::get_db]]} {
  cannot_run "run this script in sta, not in OpenROAD"
}

# Inputs
set top_netlist [input_file FLAT_TOP_NETLIST]
set slice_netlist [input_file FLAT_SLICE_NETLIST]
set top_spef [input_file FLAT_TOP_SPEF]
set slice_spef [input_file FLAT_SLICE_SPEF]
set sdc [input_file FLAT_SDC]
set corner [setting FLAT_CORNER]
set mode [setting SIGNOFF_MODE]
set top [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "lre_top"}]
set slice [expr {[info exists ::env(FLAT_SLICE)] ? $::env(FLAT_SLICE) : "lre_slice"}]
if {$mode ni {func shift}} {
  cannot_run "SIGNOFF_MODE is $mode, not func or shift"
}

# Liberty of the corner: the cells, then the SRAMs, whose fast view is at -55 C
set lib_dir [expr {[info exists ::env(FLAT_LIB_DIR)] ? $::env(FLAT_LIB_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib"}]
switch $corner {
  slow {
    set cell_view slow_1p08V_125C
    set sram_view slow_1p08V_125C
  }
  fast {
    set cell_view fast_1p32V_m40C
    set sram_view fast_1p32V_m55C
  }
  default {
    cannot_run "FLAT_CORNER is $corner, not slow or fast"
  }
}
set libraries [list $lib_dir/sg13g2_stdcell_$cell_view.lib]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend libraries $lib_dir/${sram}_$sram_view.lib
}
foreach library $libraries {
  if {![file isfile $library]} {
    cannot_run "no Liberty file $library"
  }
  read_liberty $library
}

# Netlists, linked flat. The slice's netlist is read last, because the last definition
# of a module wins and the top's netlist may hold an empty one.
read_verilog $top_netlist
read_verilog $slice_netlist
if {[catch {link_design $top} message]} {
  cannot_run "$top does not link: $message"
}
set slices [get_cells -quiet -filter "ref_name == $slice" *]
if {[llength $slices] == 0} {
  cannot_run "$top has no instance of $slice"
}
foreach instance $slices {
  if {[llength [get_cells -quiet [get_full_name $instance]/*]] == 0} {
    cannot_run "[get_full_name $instance] has no cells"
  }
}

# Parasitics: the top's own, then the slice's once for each copy. A SPEF line that
# names no pin of the netlist leaves its net half annotated, so each one counts as a miss.
set spef_misses {}
set messages [captured {read_spef $top_spef}]
lappend spef_misses {*}[regexp -all -inline -line {^Warning.*} $messages]
foreach instance $slices {
  set messages [captured {read_spef -path [get_full_name $instance] $slice_spef}]
  lappend spef_misses {*}[regexp -all -inline -line {^Warning.*} $messages]
}

# Drivers with no or partial parasitics, leaving out tie cells and nets without loads.
# The report lists each driver one space in and, in its second part, the loads that
# miss their parasitics two spaces in.
set report [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $report]} {
  cannot_run "no parasitic annotation report"
}
set unannotated {}
set on_slice_pins {}
foreach line [split $report "\n"] {
  if {![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    continue
  }

  # A ring port of the top lies on its slice pin and has no wire of its own, so its
  # parasitics are the slice's, which the slice's SPEF gives to the net inside the copy
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set top_loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "is_hierarchical == false"]
    set outside [lsearch -all -inline -not -regexp [lmap load $top_loads {get_full_name $load}] "^([join [lmap instance $slices {get_full_name $instance}] |])/"]
    if {[llength $outside] == 0} {
      lappend on_slice_pins $name
      continue
    }
  }
  lappend unannotated $name
}

# Constraints of the mode, with the tree's clock arrivals. Recovery and removal count
# as setup and hold, as they do at sign-off.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set messages [captured {read_sdc $sdc}]
set sdc_notes [lsort -unique [regexp -all -inline -line {^Warning.*} $messages]]
set_propagated_clock [all_clocks]
set ::sta_recovery_removal_checks_enabled 1
if {[llength [all_clocks]] == 0} {
  cannot_run "$sdc creates no clock"
}

# Slack
set results {}
foreach check {setup hold} limit {max min} {
  set worst [worst_slack -$limit]
  if {$worst eq "" || abs($worst) > 1e20} {
    cannot_run "no $check path is timed"
  }
  dict set results $check [list $worst [total_negative_slack -$limit] [sta::endpoint_violation_count $limit]]
}

puts "flat timing: $top with [llength $slices] copies of $slice, corner $corner, mode $mode"
puts "  netlists     $top_netlist $slice_netlist"
puts "  parasitics   $top_spef, $slice_spef at [join [lsort [lmap instance $slices {get_full_name $instance}]] {, }]"
puts "  constraints  $sdc"
puts "  SPEF lines   [llength $spef_misses] not matched to the netlist"
puts "  unannotated  [llength $unannotated] loaded drivers without parasitics"
puts "  slice pins   [llength $on_slice_pins] top ports on a slice pin, with no wire of their own"
puts [format "  %-6s %10s %12s %10s" check "WNS (ns)" "TNS (ns)" violating]
set failed [expr {[llength $spef_misses] > 0 || [llength $unannotated] > 0}]
foreach check {setup hold} {
  lassign [dict get $results $check] worst total count
  puts [format "  %-6s %10.3f %12.3f %10d" $check $worst $total $count]
  if {$worst < 0} {
    set failed 1
  }
}
foreach note [lrange $sdc_notes 0 9] {
  puts "  note: $note"
}
if {[llength $spef_misses] > 0} {
  puts "\nSPEF lines not matched, first of [llength $spef_misses]:"
  puts [join [lrange $spef_misses 0 4] "\n"]
}
if {[llength $unannotated] > 0} {
  puts "\nLoaded drivers without parasitics, first of [llength $unannotated]:"
  puts [join [lrange $unannotated 0 9] "\n"]
}
foreach check {setup hold} limit {max min} {
  lassign [dict get $results $check] worst
  if {$worst < 0} {
    puts "\nFailing $check endpoints:"
    report_checks -path_delay $limit -slack_max 0 -format end -group_path_count 10
    report_checks -path_delay $limit -slack_max 0 -fields {slew cap fanout} -digits 3
  }
}
puts "flat timing: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
