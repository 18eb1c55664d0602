# ============================================================================
# route_layers.tcl : global-route layers, capacity and the trunk rule
# ============================================================================

# Clock nets route on Metal4 to TopMetal1, so the trunks run over the SRAM
# rows on TopMetal1 and along the channels on Metal5, and leave Metal2 and
# Metal3 to the cells' pins. The SRAM rows leave only the 40 um column gaps
# and TopMetal1 for north-south wires, so the reserve for pin access on
# Metal2 and Metal3 is the largest that still routes without overflow: at
# 0.5 and 0.4 the router overflowed, and at 0.2 with clocks on every layer
# the detailed router stalled at 34,000 Metal2 shorts and spacings.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set_global_routing_layer_adjustment Metal2           0.40
set_global_routing_layer_adjustment Metal3           0.30
set_global_routing_layer_adjustment Metal4-TopMetal1 0.05

# The trunks keep twice the minimum width, but the layer's own spacing. At
# double spacing the router gave up the rule net by net where it was
# congested (GRT-0273) and restarted its iterations each time.
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach layer [[ord::get_db_tech] getLayers] {
  set rule [$trunk_rule getLayerRule $layer]
  if {$rule ne "NULL"} { $rule setSpacing [$layer getSpacing] }
}
