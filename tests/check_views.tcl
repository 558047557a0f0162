# Port timing of a level at one corner, from its routed netlist or from its timing view
#
#   VIEW_SIDE=netlist VIEW_TOP=lre_top VIEW_NETLIST=... VIEW_SPEF=... VIEW_LIBERTY="..." VIEW_SDC=... VIEW_TABLE=... \
#     sta -no_init -exit tests/check_views.tcl

proc cannot_run {message} {
  puts "view timing: cannot run: $message"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path]} {
    cannot_run "no file $path"
  }
  return $path
}

if {[llength [info commands ord::get_db]]} {
  cannot_run "run this script in sta"
}

set side [setting VIEW_SIDE]
if {$side ni {netlist view}} {
  cannot_run "VIEW_SIDE is $side, not netlist or view"
}

# Design
foreach library [setting VIEW_LIBERTY] {
  if {[catch {read_liberty [input_file $library]} error]} {
    cannot_run "read_liberty $library: $error"
  }
}
foreach netlist [setting VIEW_NETLIST] {
  read_verilog [input_file $netlist]
}
if {[catch {link_design [setting VIEW_TOP]} error] || [llength [get_cells *]] == 0} {
  cannot_run "link_design [setting VIEW_TOP] failed"
}
if {$side eq "netlist"} {
  sta::redirect_string_begin
  set status [catch {read_spef [input_file [setting VIEW_SPEF]]} error]
  set spef_report [sta::redirect_string_end]
  if {$status || [regexp {Error} $spef_report]} {
    cannot_run "read_spef: $error $spef_report"
  }
}
if {[catch {read_sdc [input_file [setting VIEW_SDC]]} error]} {
  cannot_run "read_sdc: $error"
}
set_propagated_clock [all_clocks]

# Ports by role
set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
if {[llength $clocks] == 0} {
  cannot_run "the SDC defines no clock"
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  cannot_run "no data ports on [setting VIEW_TOP]"
}

set table [open [setting VIEW_TABLE].new w]
set rows 0

# Worst figure of each kind, port and clock
proc keep {kind port clock value} {
  set key [list $kind $port $clock]
  if {![info exists ::figures($key)] || $value > $::figures($key)} {
    set ::figures($key) $value
  }
}

# Inputs: each clock in turn launches every input at its edge, and only the paths
# that this clock also captures count, so each figure starts from time zero.
# setup is data - clock latency + setup time, hold is clock latency - data + hold time.
foreach clock $clocks {
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 1] {
      if {![$end is_check] || [get_name [get_property $end endpoint_clock]] ne $clock} {
        continue
      }
      set data [$end data_arrival_time]
      set latency [$end target_clk_delay]
      set margin [$end margin]
      if {[$end min_max] eq "max"} {
        keep setup $name $clock [expr {($data - $latency + $margin) * 1e9}]
      } else {
        keep hold $name $clock [expr {($latency - $data + $margin) * 1e9}]
      }
    }
  }
  unset_input_delay -clock $clock $inputs
}

# Outputs: arrival after the launching edge, with no output delay set
foreach clock $clocks {
  foreach port $outputs {
    set name [get_full_name $port]
    foreach end [find_timing_paths -from [get_clocks $clock] -to $port -unconstrained -path_delay min_max \
        -group_path_count 1] {
      set arrival [expr {[$end data_arrival_time] * 1e9}]
      if {[$end min_max] eq "max"} {
        keep clock_to_out_max $name $clock $arrival
      } else {
        # The earliest arrival is the figure, so it is kept as its negative
        keep clock_to_out_min $name $clock [expr {-$arrival}]
      }
    }
  }
}

foreach key [lsort [array names figures]] {
  lassign $key kind port clock
  set value $figures($key)
  if {$kind eq "clock_to_out_min"} {
    set value [expr {-$value}]
  }
  puts $table [format "%s %s %s %.4f" $kind $port $clock $value]
  incr rows
}
close $table
if {$rows == 0} {
  cannot_run "no port has a timed path"
}
file rename -force [setting VIEW_TABLE].new [setting VIEW_TABLE]
puts "view timing: $side of [setting VIEW_TOP], $rows figures in [setting VIEW_TABLE]"
