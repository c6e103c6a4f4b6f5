# ROUTING LAYER ADJUSTMENTS
# Metal2 carries most pin access and Metal1 the rails, so both are eased
# ahead of the upper layers.
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5

# HOLD MARGIN AFTER GLOBAL ROUTE
# The repair after global route takes its own hold margin. Routed parasitics
# read the partition's SRAM address inputs up to 0.135 ns below the estimate,
# and the post-route repair must leave almost nothing to do, since a large
# repair there crashed the incremental global route (runs/route-eco-crash.rst).
if {[info exists ::env(CW_GRT_HOLD_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(CW_GRT_HOLD_MARGIN)
}
