# the router takes the tracks under the grid's straps out of its capacity before this reserve, and the straps
# already take 17.9% of the M5 tracks and 15.7% of the M6 tracks, so those two layers keep only the rest of a 25%
# reserve; M2 to M4 carry the pin access of the cells and SRAMs and keep the whole 25%
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.09
set_global_routing_layer_adjustment M6 0.11
