# Port timing of the view case, read on its netlist and on its timing view
create_clock -name clk -period 8.0 [get_ports clk]
set_load 0.010 [all_outputs]
