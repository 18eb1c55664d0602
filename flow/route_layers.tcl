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

# ------------------------------------------------------------ heap underflow on trunk nets
# The global router can stop with GRT-0183 (heap underflow in its 3D maze
# routing) on a clock net that carries the trunk rule, after congestion has
# made it give up the rule on other nets (GRT-0273), and a second call in
# the same session stops with GRT-0171. The stopped net is written to a list
# and the stage fails; flow/backend.mk then runs it again, and the nets on
# the list lose the rule here first. The trunk width check lists them.
set dropped_list [file join $::env(RESULTS_DIR) trunk_rule_dropped.txt]
if {[file exists $dropped_list]} {
  set channel [open $dropped_list]
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 976 "no net $name on the list of trunk rules dropped" }
    $net setNonDefaultRule NULL
    utl::warn FLW 977 "trunk rule removed from $name, on which an earlier global route stopped"
  }
  close $channel
}

if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    # The overflow left after the extra iterations goes to the detailed
    # router, so an incremental route that follows (the stock power recovery
    # after the full route, the ECO) must not stop on it (GRT-0116).
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    set log [file join $::env(LOG_DIR) global_route_attempt.log]
    if {![catch {tee -file $log [list ::global_route_stock {*}$args]} error]} { return }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {[regexp {GRT-0183\] Net (\S+):} $text -> name] && [[ord::get_db_block] findNet $name] ne "NULL"} {
      set channel [open [file join $::env(RESULTS_DIR) trunk_rule_dropped.txt] a]
      puts $channel $name
      close $channel
      utl::warn FLW 975 "global route stopped on $name (GRT-0183); it goes on the list of trunk rules dropped"
    }
    error $error
  }
}
