# global routing layers and capacity
# The spine carries every batch bus between the column nodes, the pair combines and the middle on M2, M4 and M6
# alone, and is a tenth full of cells, so every layer keeps more of its tracks than the platform's quarter: M2 and
# M3, which reach the cell pins, a little more, and the layers above, which only pass vias down to them, nearly all.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4-M7 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
