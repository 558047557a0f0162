# Routed parasitics read the way sign-off reads them

# Sign-off extracts once, with the kit's rules and the technology LEF's resistance
# of one cut on each via layer, and then takes the capacitance up 12 % at the slow
# corner and down 12 % at the fast one. The platform's setRC.tcl leaves a tenth of
# those cut resistances, or less, in the database, so they are set again here.
proc set_cut_resistances {} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

proc rc_scale {corner} {
  set scales [dict create {*}$::env(LRE_RC_SCALES)]
  if {![dict exists $scales $corner]} {
    error "signoff_parasitics: no capacitance scale for corner $corner in LRE_RC_SCALES"
  }
  return [dict get $scales $corner]
}

# One extraction, written once and read by each corner with its own capacitance unit
proc read_signoff_parasitics {rules spef corners} {
  set_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef

  set handle [open $spef]
  set text [read $handle]
  close $handle
  set unit [string first "\n*C_UNIT 1 PF\n" $text]
  if {$unit < 0} {
    error "signoff_parasitics: $spef has no capacitance unit of 1 PF to scale"
  }
  foreach corner $corners {
    set copy "[file rootname $spef]_$corner.spef"
    set handle [open $copy w]
    puts -nonewline $handle [string replace $text $unit [expr {$unit + 13}] "\n*C_UNIT [rc_scale $corner] PF\n"]
    close $handle
    read_spef -corner $corner $copy
  }
}

# Copy of the extraction rules with every coupling and ground capacitance scaled,
# for a step that extracts by itself and can time only one reading of the wires.
# Each table row is a distance, a coupling, a ground capacitance and a resistance.
proc write_scaled_rules {rules scale path} {
  set input [open $rules]
  set output [open $path w]
  set capacitance 0
  set rows 0
  while {[gets $input line] >= 0} {
    if {[regexp {^Metal \d+ (\S+)} $line -> kind]} {
      set capacitance [expr {$kind ne "RESOVER"}]
    } elseif {$capacitance && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
      lassign $line distance coupling ground resistance
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$ground * $scale}] $resistance]
      incr rows
    }
    puts $output $line
  }
  close $input
  close $output
  if {$rows == 0} {
    error "signoff_parasitics: no capacitance rows in $rules"
  }
}
