# the router takes the tracks under the grid's straps out of its capacity before this reserve, and the straps
# already take 17.9% of the M5 tracks and 15.7% of the M6 tracks at both levels. M2 to M4 carry the pin access of the
# cells and SRAMs and keep the whole 25%, and M5 keeps the rest of 25% once its straps are counted
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.09

# M6 has no pins and, over the SRAMs, no vias down, so a reserve there only takes tracks from the one horizontal
# layer that crosses the slice's window pair. At 11% the slice ended global routing 29 tracks over, 16 of them on
# the windows' edges, and the top 14 over at the flow-table buffer; without it, 9 and 1, and both routed clean
set_global_routing_layer_adjustment M6 0
