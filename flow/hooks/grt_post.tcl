# Port buffers after the last timing repair, routed in with the rest
global_route -start_incremental
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
global_route -end_incremental
