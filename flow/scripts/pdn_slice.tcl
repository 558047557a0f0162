# Slice grid: Metal1 rails, Metal5 stripes and TopMetal1 straps, whose shapes are the supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# TopMetal1 straps are 2.2 um wide, enough for the 0.9 um TopVia2 cut and its
# enclosure, so the top's TopMetal2 can land on them.
# Metal5 runs parallel to the rails, so each stripe is centred between two rails
# and kept narrow: a wider one stops the rail via stacks next to it (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 60.48 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 34.56 -offset 8.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The turned SRAMs have their Metal4 supply pins running east-west, parallel to
# Metal5, so they are reached by via stacks from the TopMetal1 straps that cross
# them. The strap pitch is under the 38.8 um of the narrower VDD! band.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
