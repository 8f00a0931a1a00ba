# global routing layers and capacity
# The spine carries every batch bus between the column nodes, the pair combines and the middle on M2, M4 and M6
# alone, and is a tenth full of cells, so every layer keeps nearly all of its tracks against the platform's
# quarter. At 0.10 on M2 and M3 two gcell edges by the pair combine of columns 2 and 3 went over the reduced
# capacity while the router still reported free tracks on them, so all layers now keep 0.05 in reserve.
set_global_routing_layer_adjustment M2-M7 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
