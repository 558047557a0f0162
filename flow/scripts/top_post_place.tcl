# After the top's global placement: the scan enable tree, then the ring port buffers
source $::env(LRE_SCAN_ENABLE_TCL)
source $::env(LRE_RING_BUFFERS_TCL)
