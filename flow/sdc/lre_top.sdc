# Core top constraints, one file for both modes

# Mode: func or shift from SIGNOFF_MODE. Without it the flow gets the functional
# clocks with scan_en and test_mode left free, so that shift paths get hold repair too.
# Synthesis (LRE_SYNTHESIS) gets the functional mode with the reset timed as an input.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(LRE_SYNTHESIS)]} {
    set mode synthesis
}
if {$mode ni {func shift flow synthesis}} {
    error "lre_top.sdc: unknown mode $mode"
}
# The timing views are written from the flow's view, without the two exceptions
# that only steer the layout's repair
set timing_view [info exists ::env(LRE_TIMING_VIEW)]

# Core clock
set clk_period [expr {$mode eq "shift" ? 40.0 : 8.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock
set hclk_period [expr {$mode eq "shift" ? 40.0 : 10.0}]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test controls
if {$mode in {func synthesis}} {
    # Functional mode holds scan enable low, so only the mission paths are timed
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode keeps the reset synchronizers and clock gate enables in use
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode holds scan enable high, so only the chains are timed
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode bypasses the reset synchronizers and opens every clock gate
    set_case_analysis 1 [get_ports test_mode]
} else {
    # The flow times both modes in one view. test_mode is held in each of them, so
    # a path that starts at it (into the reset bypass and the clock gates) never switches.
    set_false_path -from [get_ports test_mode]
    # scan_en switches only in shift mode, whose 25 MHz clocks sign-off times in a
    # mode of its own, and func mode holds it low. At the functional period its
    # setup paths would only draw the repair away from the mission paths, so this
    # view leaves them out and keeps their hold checks.
    if {!$timing_view} {
        set_false_path -setup -from [get_ports scan_en]
    }
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port groups
set mac_inputs [get_ports -filter "direction == input" {p*_a_* p*_b_*}]
set mac_outputs [get_ports -filter "direction == output" {p*_a_* p*_b_*}]
set uplink_inputs [get_ports -filter "direction == input" up_*]
set uplink_outputs [get_ports -filter "direction == output" up_*]
set ahb_inputs [get_ports -filter "direction == input" {ahb_* hresetn}]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain != 3} {
        lappend clk_scan_in "scan_in\[$chain\]"
        lappend clk_scan_out "scan_out\[$chain\]"
    }
}
set test_inputs [get_ports [concat scan_en test_mode $clk_scan_in]]
set test_outputs [get_ports $clk_scan_out]

# Drivers and loads
set_load 0.010 [all_outputs]
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# MAC ports
set_input_delay {*}$outside -max 2.8 $mac_inputs
set_input_delay {*}$outside -min 0.0 $mac_inputs
set_output_delay {*}$outside -max 2.8 $mac_outputs
set_output_delay {*}$outside -min 0.0 $mac_outputs

# Uplink
set_input_delay {*}$outside -max 4.0 $uplink_inputs
set_input_delay {*}$outside -min 0.0 $uplink_inputs
set_output_delay {*}$outside -max 4.0 $uplink_outputs
set_output_delay {*}$outside -min 0.0 $uplink_outputs

# AHB-Lite, with hresetn released on an hclk edge
set_input_delay {*}$fabric -max 4.5 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 4.5 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Scan: chain 3 is on hclk, every other chain on clk
set_input_delay {*}$outside -max 4.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.0 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs
set_input_delay {*}$fabric -max 4.0 [get_ports {scan_in[3]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$fabric -max 4.0 [get_ports {scan_out[3]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[3]}]
# Flat timing with the four slices read the hold from scan_in[0] into the top's
# first scan flop at least 0.085 ns shorter than this view did, and missed by
# 0.021 ns at the fast corner. In release 1.1 it read the hold from up_rx_tdata
# into the uplink's capture registers short as well, and missed by 0.012 ns.
# The flow's view asks these inputs for 0.1 ns more hold, so that the repair
# leaves room for that difference.
if {$mode eq "flow" && !$timing_view} {
    set_input_delay {*}$outside -min -0.1 [get_ports $clk_scan_in]
    set_input_delay {*}$fabric -min -0.1 [get_ports {scan_in[3]}]
    set_input_delay {*}$outside -min -0.1 $uplink_inputs
}

# Asynchronous reset
# rst_n is asserted at any time and released through the reset synchronizers, so
# its paths are bounded to one core period and have no removal check.
if {$mode eq "synthesis"} {
    # Synthesis times the reset as an input. Under the delay limit below, every path
    # through a reset register's clear pin is an exception path, and synthesis keeps
    # the hold multiplexer of every enable behind one instead of gating its clock.
    # It arrives at the clock edge, so that the slice pins' own setup check, which
    # the slice's timing view holds, leaves the wire time.
    set_input_delay {*}$outside -max 0.0 [get_ports rst_n]
    set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
} else {
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
    # Each slice synchronizes rst_n itself and bounds its own part to 6.0 ns. Where
    # the slices are blocks, the bound above ends at each slice pin's setup check,
    # which carries the slice's own part from its timing view, so it holds the wire
    # and that part together to the period. The wire's 2.0 ns share is not timed on
    # its own: a bound that names the slice pins keeps the view's setup in it.
}

# Clock domain crossings
# clk and hclk are asynchronous. Every crossing passes a two-stage synchronizer or
# a four-phase handshake that holds its data until acknowledged, so each path is
# bounded to one core period and has no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
