# Pair slice constraints, one file for both modes

# Mode: func or shift from SIGNOFF_MODE. Without it the flow gets the functional
# clock with scan_en and test_mode left free, so that shift paths get hold repair too.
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
    error "lre_slice.sdc: unknown mode $mode"
}

# Core clock
set clk_period [expr {$mode eq "shift" ? 40.0 : 8.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port groups
set mac_inputs [get_ports -filter "direction == input" {a_* b_*}]
set mac_outputs [get_ports -filter "direction == output" {a_* b_*}]
set inner_inputs [get_ports {il_dn_tdata* il_dn_tkeep* il_dn_tlast il_dn_tuser* il_dn_tvalid il_up_tready seq_value* cfg_* scan_in* scan_en test_mode}]
set inner_outputs [get_ports {il_up_tdata* il_up_tkeep* il_up_tlast il_up_tuser* il_up_tvalid il_dn_tready seq_take evt_* scan_out*}]

# Drivers and loads
set_load 0.010 [all_outputs]
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# SRAM read data
# The kit's views give A_DOUT a max_capacitance of 6.4e-14 pF, which no load can
# meet. Their delay tables reach 0.064 pF, so that is the limit here.
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set_max_capacitance 0.064 [get_pins -of_objects $srams -filter "direction == output"]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# MAC ports: the top's 2.8 ns plus 0.4 ns for its port buffer, its wire to the
# slice pin and the clock arrival offset between the two levels
set_input_delay {*}$outside -max 3.2 $mac_inputs
set_input_delay {*}$outside -min 0.0 $mac_inputs
set_output_delay {*}$outside -max 3.2 $mac_outputs
set_output_delay {*}$outside -min 0.0 $mac_outputs

# Interlink, sequence, configuration, event and scan ports: half a period each side
set_input_delay {*}$outside -max 4.0 $inner_inputs
set_input_delay {*}$outside -min 0.0 $inner_inputs
set_output_delay {*}$outside -max 4.0 $inner_outputs
set_output_delay {*}$outside -min 0.0 $inner_outputs

# Asynchronous reset
# rst_n is asserted at any time and released through the reset synchronizer, so
# its paths have no removal check. The core period is shared with the top, which
# takes 2.0 ns from its own rst_n port to this pin. In shift mode the bypass sends
# rst_n to every register, so the slice's part is bounded to the other 6.0 ns.
if {$mode eq "synthesis"} {
    # Synthesis times the reset as an input. Under the delay limit below, every path
    # through a reset register's clear pin is an exception path, and synthesis keeps
    # the hold multiplexer of every enable behind one instead of gating its clock.
    set_input_delay {*}$outside -max 4.0 [get_ports rst_n]
    set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
} else {
    set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
}
