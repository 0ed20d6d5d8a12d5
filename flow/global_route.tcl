# Metal2 holds most cell pins and slows the detailed router where it is full
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# edges of the level
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] edge_diodes.tcl]
