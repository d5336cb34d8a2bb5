# Global routing settings

source [file join [file dirname [info script]] padding.tcl]

# signals on met1 to met4, clocks on met3 and met4
set_routing_layers -signal met1-met4 -clock met3-met4

# Reserve capacity on the lower layers, where the cell pins and the met1
# rails take most of the tracks, and on met3, which the pass-through and the
# macro buses share with the trunks. met4 keeps no reserve: its capacity is
# already net of the grid's straps, and a 10% reserve there left global
# routing one track short in 14 routing cells of the logic columns (run v2),
# which the same placement without it routed with no overflow (probe g1).
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0
