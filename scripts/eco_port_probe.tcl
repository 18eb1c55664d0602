# ============================================================================
# eco_port_probe.tcl : the ECO's port net hold (flow/eco_port_nets.tcl) on a
# placed database
# ============================================================================

# Run through the flow's run target on a build's placement, one session a
# variant:
#
#   PROBE_HELD=1 PROBE_MARGIN=0.3 make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk \
#     WORK_HOME=$PWD/build/flow/orfs FLOW_VARIANT=base NUM_CORES=1 \
#     run RUN_SCRIPT=$PWD/scripts/eco_port_probe.tcl RUN_LOG_NAME_STEM=eco_port_probe_held
#
# With PROBE_HELD=1 the port nets and their cells are held through a setup
# sizing as the ECO's, the cells are released and the nets held through a
# hold repair to PROBE_MARGIN (ns); with PROBE_HELD=0 nothing is held. Then
# eco_check_port_nets reads the result: it is expected to pass held and to
# stop with FLW-0978 free (as it did on the placement of 4d3ebd6). The
# session prints PROBE lines and ends without writing a database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] .. flow eco_port_nets.tcl]
set block [ord::get_db_block]
estimate_parasitics -placement
puts "PROBE hold before: [format %.3f [worst_slack -min]] ns"

set known [dict create]
foreach inst [$block getInsts] { dict set known [$inst getName] 1 }
set objects [eco_port_objects]
set masters [dict create]
foreach name [lindex $objects 1] { dict set masters $name [[[$block findInst $name] getMaster] getName] }

if {$::env(PROBE_HELD)} { eco_port_hold $objects 1 {nets cells} }
repair_timing -setup -setup_margin 0.11 -repair_tns 100 -match_cell_footprint \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
if {$::env(PROBE_HELD)} { eco_port_hold $objects 0 cells }
set changed 0
dict for {name master} $masters {
  if {[[[$block findInst $name] getMaster] getName] ne $master} { incr changed }
}
puts "PROBE port cells resized by the setup sizing: $changed of [dict size $masters]"

repair_timing -hold -hold_margin $::env(PROBE_MARGIN) -match_cell_footprint
if {$::env(PROBE_HELD)} { eco_port_hold $objects 0 nets }
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]]} { incr added }
}
puts "PROBE hold after: [format %.3f [worst_slack -min]] ns, $added new cells"
if {[catch {eco_check_port_nets $known} message]} {
  puts "PROBE check stopped: $message"
} else {
  puts "PROBE check passed"
}
