# ============================================================================
# route_repair.tcl : electrical and timing repair on global-route wires
# ============================================================================

# Placement estimates missed the detours of the global routes, so weak
# cells were left driving 0.2 to 0.3 pF (a mux2_1 took 1.5 ns, slew 1.8 ns).
# Slew and load are repaired here, then setup, and the design is routed
# again before its antennas are checked once more. Hold is left to
# the ECO stage on extracted parasitics: here, with the fitted parasitics,
# the estimate put 0.48 ns of wire on single clock leaves at the fast corner
# (hold -0.726 ns, 1,835 endpoints). Run through
# the ORFS run target, in a session of its own: inside the global-route
# stage, after its antenna repair, -start_incremental stopped with EST-0104.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Layers, capacity and the trunk rule of the global route. The repairs
# route the nets that they change, so the trunk nets on which a global
# route stopped go without their rule for the whole session and get it
# back before the database is written (flow/route_layers.tcl).
source $::env(PRE_GLOBAL_ROUTE_TCL)
utl::info FLW 924 "route_repair: [trunk_rule_release] trunk nets routed without their rule in this session"

# A slew limit of 1.0 ns for the repair, below the library's 2.51 ns. In
# signoff-08 the worst path (u_peer_ingress.read_pointer to crc[15], -1.012
# ns after this stage, -0.888 ns extracted) ran through two sg13g2_xnor2_1
# of the CRC's parity trees driving 113 and 171 fF at 1.45 and 2.19 ns of
# slew, 3.07 ns of its delay, which the library's limit let stand. With this
# limit, on signoff-08's unrepaired global route, the first pass repaired
# 1,199 nets instead of 317 and its setup repair ended at -0.455 ns on the
# estimate instead of -1.934 ns (runs/backend-18).
set_max_transition 1.0 [current_design]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Each full route below gives some nets new detours round the SRAM rows, so
# slew and load are repaired with 20% to spare. In signoff-06 the flop of
# the worst path read 0.40 pF here and 0.46 pF extracted, against 0.30.
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -match_cell_footprint
detailed_placement

# The incremental route stopped on a wrapped edge count after this repair
# (GRT-0228, usage 65535 against 3400, with about 900 cells changed), so the
# whole design is routed again with the stage's own settings.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

# Tile tree: pads trimmed on these routes, one a root at most, before the
# later passes repair what the trim moved. After the trim's edits the next
# repair stopped with EST-0104 (inconsistent parasitics state), whether the
# changed nets were routed incrementally or the design in full, until the
# parasitics were estimated once from placement, as the tree stage does
# after its own edits.
if {[info exists ::env(CTS_TILE_TREE)] && $::env(CTS_TILE_TREE)} {
  source [file join [file dirname [info script]] cts_balance.tcl]
  source [file join [file dirname [info script]] cts_tile_balance.tcl]
  if {[tile_balance::routed_trim] > 0} {
    detailed_placement
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -placement
  }
}

# Later passes. Each full route gives some nets new detours, so the passes
# after the first route only the nets that the repair and the legalization
# changed, as the stock global-route stage does, while the rest keep their
# routes. Should the incremental route stop, as it did after the
# first pass with GRT-0228, the whole design is routed again instead.
for {set pass 2} {$pass <= 4} {incr pass} {
  estimate_parasitics -global_routing
  puts "route_repair: before pass $pass"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  set violators [sta::max_slew_violation_count]
  incr violators [sta::max_capacitance_violation_count]
  if {$violators == 0 && [worst_slack -max] >= 0.0} break
  repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -match_cell_footprint
  global_route -start_incremental
  detailed_placement
  if {[catch {global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)} error]} {
    utl::warn FLW 945 "route_repair: incremental route of pass $pass stopped ($error), routing in full"
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  }
}
puts "route_repair: after the last pass"

# A margin of 20% on the ratio: in signoff-01 the router's own three rounds
# after detailed routing, each a full reroute of about 18 minutes, still left
# a clock net at 278.9 against 200.
# The antenna repair checks nets in parallel and then did not repeat
# (runs/backend-25-repeat.rst), so it runs on one thread, and the rest of
# this session with it.
set_thread_count 1
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas

# When the repair's last round opens with no violation left, the router
# is left without routes (EST-0005 at the estimate, seen on the tile tree
# trial with and without the thread setting), and a database written then
# holds none either. The design is routed again before it is written.
if {[catch {estimate_parasitics -global_routing} message]} {
  utl::warn FLW 936 "route_repair: no global routes after the antenna repair ($message), routing again"
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  check_antennas
  estimate_parasitics -global_routing
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

utl::info FLW 925 "route_repair: trunk rule back on [trunk_rule_restore] nets"
file copy -force $::env(RESULTS_DIR)/5_1_grt.odb $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
