# ==============================================================================
# grt_layers.tcl : global route capacity of the tile's layers
# ==============================================================================

# Each layer's reduction follows its track use in the routed tile of run 011,
# which routed with no violation, in windows of 1.62 um (six rows):
#
#   Layer  Most used  Reduction
#   M2     42%        0.15
#   M3     64%        0.20
#   M4     71%        0.20
#   M5     59%        0.25
#   M6     87%        0.10
#
# M6 holds the feedthroughs, the straps and the side pins, and no cell pins.
# Its wires filled nearly every track that the straps leave, while the stock
# reduction of a quarter of each layer put M6 edges one track over capacity.
# M2 to M4 keep a fifth or less for the cells' pin access, which their use
# leaves with room to spare: at a fifth on M2 too, the first route left one
# M2 edge over capacity. M5 is used least and keeps the stock quarter.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
