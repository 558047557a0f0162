# Before the top's global route: diodes at the slice edges, then layers and capacity
source $::env(LRE_SLICE_DIODES_TCL)
source $::env(LRE_GLOBAL_ROUTE_TCL)
