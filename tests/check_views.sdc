# Port timing of the top, read the same way on its routed netlist and on its timing
# view. It keeps the clocks, loads, derates and port exceptions of the SDC that the
# views are written from, and no port delays, so each figure starts at the clock edge.

create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name hclk -period 10.0 [get_ports hclk]

set_load 0.010 [all_outputs]

# The view's setup and hold figures hold these derates already, and its clock-to-output
# tables are derated where the view is used, as every other cell delay
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test_mode is held in each mode, so the views time no path from it
set_false_path -from [get_ports test_mode]

# rst_n is released through the reset synchronizers and has no removal check
set_false_path -hold -from [get_ports rst_n]
