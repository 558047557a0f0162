# After the slice's global placement: the scan enable tree, then the spare cells
source $::env(LRE_SCAN_ENABLE_TCL)
source $::env(LRE_SPARE_CELLS_TCL)
