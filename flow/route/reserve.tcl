# Routing reserves

# Reserve routing resources
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Free the channels between partitions
#
# A 40 um channel carries the decoder and estimate links, about 100 nets, from
# the north pins down to the spine, and holds no cells that need pin access.
# With the Metal2 reserve above it had 99 vertical tracks and overflowed, so
# the channels keep the reserve of the upper layers alone.
if {[info exists ::env(CHANNEL_PAIRS)] && $::env(CHANNEL_PAIRS) ne ""} {
  set reserve_block [ord::get_db_block]
  set reserve_dbu [$reserve_block getDbUnitsPerMicron]
  foreach pair $::env(CHANNEL_PAIRS) {
    lassign [split $pair |] left right
    set first [[$reserve_block findInst $left] getBBox]
    set second [[$reserve_block findInst $right] getBBox]
    set region [list [expr {double(min([$first xMax], [$second xMax])) / $reserve_dbu}] \
                     [expr {double(max([$first yMin], [$second yMin])) / $reserve_dbu}] \
                     [expr {double(max([$first xMin], [$second xMin])) / $reserve_dbu}] \
                     [expr {double(min([$first yMax], [$second yMax])) / $reserve_dbu}]]
    foreach layer {Metal2 Metal3} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 0.15
    }
    puts "reserve: channel between $left and $right at $region"
  }
}
