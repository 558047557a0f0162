# After the top's global placement: the scan enable tree, then the ring port buffers
set ::top_post_place_dir [file dirname [info script]]
source $::top_post_place_dir/scan_enable_tree.tcl
source $::top_post_place_dir/ring_buffers.tcl
