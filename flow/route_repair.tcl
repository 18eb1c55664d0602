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
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

# Second pass. In the release build of 5c4e1d1 (runs/backend-11) the full
# route above gave some nets new detours: slews of up to 6.65 ns came back
# and setup went from -0.973 ns on the repaired estimate to -3.847 ns. The
# same repair runs again on this route's estimate, and the design is routed
# once more in full, since the incremental route is the one that stopped
# with GRT-0228 after the first pass.
estimate_parasitics -global_routing
puts "route_repair: after the first full route"
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -match_cell_footprint
detailed_placement
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
puts "route_repair: after the second full route"

# A margin of 20% on the ratio: in signoff-01 the router's own three rounds
# after detailed routing, each a full reroute of about 18 minutes, still left
# a clock net at 278.9 against 200.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

file copy -force $::env(RESULTS_DIR)/5_1_grt.odb $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
