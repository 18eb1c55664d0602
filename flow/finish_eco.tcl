# ============================================================================
# finish_eco.tcl : last repairs on the routed database
# ============================================================================

# Run by make eco through the ORFS run target, on the routed database with
# both corners loaded, before the final report. Parasitics are extracted,
# the fixes are placed between the routed cells, and only the changed nets
# are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_pre_eco.odb 5_route.sdc
set results $::env(RESULTS_DIR)
set block   [ord::get_db_block]

# ------------------------------------------------------------ parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_route_eco.spef
read_spef $results/5_route_eco.spef
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# A clean routed database is passed on unchanged, since every edit costs
# another detailed route.
if {[worst_slack -max] >= 0.0 && [worst_slack -min] >= 0.0} {
  utl::info FLW 962 "ECO: no setup or hold miss on extracted parasitics, no edit"
  orfs_write_db $results/5_route.odb
  orfs_write_sdc $results/5_route.sdc
  return
}

remove_fillers

# ------------------------------------------------------------ snapshot
# Each cell's master and place, and each net's pins, before the edits, so
# that only new and resized cells move and only changed nets lose their
# wires.
proc eco_cell_key {inst} {
  set box [$inst getBBox]
  return "[[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]"
}
proc eco_net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set ::eco_cells [dict create]
foreach inst [$block getInsts] {
  dict set ::eco_cells [$inst getName] [eco_cell_key $inst]
}
set ::eco_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set ::eco_nets [$net getName] [eco_net_key $net]
}

global_route -start_incremental

# ------------------------------------------------------------ slew, load, setup and hold
repair_design -match_cell_footprint
repair_timing -setup -hold -setup_margin 0.0 -hold_margin 0.05 -repair_tns 100 -match_cell_footprint

# Unchanged cells are locked while the new and resized ones are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::eco_cells $name]} continue
  if {[lindex [dict get $::eco_cells $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets whose pins changed, or whose cells moved or changed, are routed again
set moved_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::eco_cells $name] || [dict get $::eco_cells $name] ne [eco_cell_key $inst]} {
    dict set moved_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne [eco_net_key $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved_cells [[$iterm getInst] getName]]} { set changed 1; break }
    }
  }
  if {!$changed} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
utl::info FLW 961 "ECO: [dict size $moved_cells] new, moved or resized cells, $rerouted nets to route again"
global_route -end_incremental

# ------------------------------------------------------------ route the changed nets
# Ten passes, since the tail passes of the first route took 4 to 8 minutes
# each; the router also works on the markers that the first route left.
repair_antennas -iterations 3
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -output_maze $results/maze_eco.log \
  -droute_end_iter 10 -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 10 -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
orfs_write_db $results/5_route.odb
orfs_write_sdc $results/5_route.sdc
