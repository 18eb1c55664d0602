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
# routing) on a clock net that carries the trunk rule, when its 3D search
# finds no path with room for the rule, and a second call in the same
# session stops with GRT-0171. The stopped net is written to a list and the
# stage fails; flow/backend.mk then runs it again.
# A net on the list keeps its rule in the database. Only the router sees it
# without the rule, for the length of each call, and gives it a guide of one
# track, as it does itself for a net whose rule it gives up (GRT-0273). The
# detailed router reads the rule from the net and draws the trunk at double
# width inside that guide. A second stop on a listed net fails the stage.
set ::trunk_rule_list [file join $::env(RESULTS_DIR) trunk_rule_dropped.txt]
if {![info exists ::trunk_rule_held]} { set ::trunk_rule_held {} }

proc trunk_rule_listed {} {
  if {![file exists $::trunk_rule_list]} { return {} }
  set channel [open $::trunk_rule_list]
  set names [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
  return [lsearch -all -inline -not -exact $names ""]
}

proc trunk_rule_release {} {
  set block [ord::get_db_block]
  foreach name [trunk_rule_listed] {
    if {[dict exists $::trunk_rule_held $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 976 "no net $name from the list of trunk nets routed without their rule" }
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} { utl::error FLW 977 "trunk net $name on the list has no rule to keep" }
    dict set ::trunk_rule_held $name $rule
    $net setNonDefaultRule NULL
  }
  return [dict size $::trunk_rule_held]
}

proc trunk_rule_restore {} {
  set block [ord::get_db_block]
  dict for {name rule} $::trunk_rule_held {
    [$block findNet $name] setNonDefaultRule $rule
  }
  set restored [dict size $::trunk_rule_held]
  set ::trunk_rule_held {}
  return $restored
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

    # The global-route and repair sessions hold the listed nets throughout
    set own_hold [expr {[dict size $::trunk_rule_held] == 0}]
    if {$own_hold} { trunk_rule_release }
    set log [file join $::env(LOG_DIR) global_route_attempt.log]
    set failed [catch {tee -file $log [list ::global_route_stock {*}$args]} error]
    if {$own_hold} { trunk_rule_restore }
    if {!$failed} { return }

    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {GRT-0183\] Net (\S+):} $text -> name]} { error $error }
    set net [[ord::get_db_block] findNet $name]
    if {$name in [trunk_rule_listed]} {
      utl::warn FLW 935 "global route stopped again on $name (GRT-0183), although the router saw it without its trunk rule"
    } elseif {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      set channel [open $::trunk_rule_list a]
      puts $channel $name
      close $channel
      utl::warn FLW 975 "global route stopped on $name (GRT-0183); the next attempt routes it without its trunk rule, which it keeps for the detailed route"
    }
    error $error
  }
}
