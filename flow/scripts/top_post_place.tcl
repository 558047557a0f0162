# After the top's global placement: the scan enable tree, the ring port buffers and
# the antenna diodes at the slice inputs
source $::env(LRE_SCAN_ENABLE_TCL)
source $::env(LRE_RING_BUFFERS_TCL)
source $::env(LRE_SLICE_DIODES_TCL)
