# ==================================================================
# grt_pre.tcl : routing layers and capacity adjustments
# ==================================================================

# Signals on M2 to M7, the clock tree from M4 up, M8 and M9 left to the
# power mesh
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity adjustments by layer
foreach {layer adjustment} $::env(AGG_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes its congestion report only when overflow is left, so
# a report from an earlier run is removed first.
file delete -force $::global_route_congestion_report
