# Routing reserves

# Reserve routing resources
#
# Each layer keeps the share of its tracks that GRT_LAYER_ADJUSTMENTS gives it.
# The channels between the top's partitions get no region adjustment of their
# own. One on Metal2 and Metal3 over each channel read Metal3's resource in the
# top's global route as 17,276,994 against 310,935 without it, and left the
# gcells beside the mouth of the north channel at no capacity: on layout 8's
# clock-tree database the top overflowed by 258 with it and by none without it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
