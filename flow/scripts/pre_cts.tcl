# Ideal latencies for the tree builder: the SRAM clock pins ahead of the registers
# The SRAMs need up to 1.05 ns of hold on their data pins at the slow corner, and
# hold buffers must stay under 2% of cell area, so the tree clocks the SRAMs 0.7 ns
# before the registers that feed them. The tree builder takes these latencies as
# the skew to build and then removes them.
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
if {[llength $srams] > 0} {
  set_clock_latency 0.7 [get_clocks clk]
  set_clock_latency 0.0 [get_pins -of_objects $srams -filter "name == A_CLK"]
}
