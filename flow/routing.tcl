# Global-route capacity of each signal layer, shared by the groute and ECO stages

# Share of each layer's tracks that global routing leaves to the detailed
# router. M2 also serves the cells' pin access under the M2 rails, so it is
# derated hardest. M3 carried most of the overflow at 63% usage while M5
# and M7 ran under 40% (run r09), so it keeps more of its tracks. With the
# kit's stock 0.25 or more on every layer (0.50 on M2, 0.30 on M3 to M5,
# 0.25 on M6 and M7) the global route of r17 still had overflow after 29
# of its 30 extra iterations and 25 minutes, and was stopped: the column
# needs most of its tracks.
set layer_adjustments {M2 0.40 M3 0.20 M4 0.20 M5 0.20 M6 0.15 M7 0.15}
proc set_layer_adjustments {} {
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
