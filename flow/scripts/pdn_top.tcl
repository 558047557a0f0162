# Top grid: Metal1 rails and TopMetal1 straps in the spine, and TopMetal2 across the
# die as the chip grid, joined to the slices' TopMetal1 supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# TopMetal2 straps stay at 4 um so that TM2.bR (5 um beside lines over 5 um wide)
# never applies, and keep 16 um apart anyway.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 34.56 -offset 8.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Slice grid: vias only, from the chip grid down to the slices' supply pins
define_pdn_grid -name slices -macro -cells {lre_slice} -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}
