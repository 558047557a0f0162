# Synthesis of one level with gatesyn, run by tools.mk with the SYNTH_* variables

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Libraries: slow cells first, since the first file gives the units, then the macros
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
foreach folder $::env(SYNTH_INCLUDES) {
    read_rtl -include $folder
}
read_rtl -top $top -arrays bits {*}$::env(SYNTH_RTL)

# Register rules
# Every register of the RTL keeps its name and its polarity, also where it is
# constant or equal to another, because the sign-off RTL check and the
# equivalence checker pair registers by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(SYNTH_RESETS)

# Constraints in the flow's view: functional clocks, scan controls free
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates in place of the hold multiplexers of register banks that load on one
# enable. Their test enable is tied low here; the layout flow moves it to test_mode.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_BITS) \
    -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS)

synthesize -stages $out/stages
write_hints $out/hints

# Netlist and reports
write_netlist $out/synth.v
write_register_record $out/synth_registers.tsv
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 -format end > $out/synth_paths.txt
report_checks > $out/synth_worst_path.txt
report_self_check > $out/synth_self_check.txt

# Summary
set standard 0
set buffers 0
set area 0.0
set macros [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match sg13g2_* $master]} {
        dict incr macros $master
        continue
    }
    incr standard
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr buffers
    }
}
set summary [open $out/synth_summary.txt w]
puts $summary [format "%-26s %s" level $top]
puts $summary [format "%-26s %d" "standard cells" $standard]
set registers 0
foreach cell [all_registers -cells] {
    if {[string match sg13g2_* [get_property $cell ref_name]]} {
        incr registers
    }
}
puts $summary [format "%-26s %d" registers $registers]
puts $summary [format "%-26s %d" "buffers and inverters" $buffers]
puts $summary [format "%-26s %.0f" "standard cell area (um2)" $area]
dict for {master count} $macros {
    puts $summary [format "%-26s %d" $master $count]
}
puts $summary [format "%-26s %.3f" "worst slack, ideal (ns)" [worst_slack]]
close $summary
