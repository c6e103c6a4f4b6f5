# A flat 0.3 while placing: the placer reads these too, and the stronger
# per-layer values set before global routing would inflate its cells.
set_global_routing_layer_adjustment Metal1-Metal5 0.3

# Non-leaf clock nets stay on the trunk layers
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
