# After the top's global placement: the scan enable tree, the ring port buffers, then the spare cells
source $::env(LRE_SCAN_ENABLE_TCL)
source $::env(LRE_RING_BUFFERS_TCL)
source $::env(LRE_SPARE_CELLS_TCL)
