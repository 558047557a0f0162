# Abstract and one corner's timing view of a level, for the level above
set ::env(CORNERS) $::env(LRE_CORNER)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LRE_STAGE).odb

# The project's constraints without the driving cells, which name the slow library
set ::env(SDC_NO_DRIVING_CELL) 1
read_sdc $::env(LRE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set name $::env(DESIGN_NAME)
set corner $::env(LRE_CORNER)
write_timing_model -corner $corner -library_name ${name}_$corner $::env(LRE_ABSTRACT_DIR)/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(LRE_ABSTRACT_DIR)/$name.lef
