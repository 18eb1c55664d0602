# ============================================================================
# pdn.tcl : power grid from the ten TopMetal2 taps down to the rails
# ============================================================================

# ------------------------------------------------------------ supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------ strap geometry
# Each main strap pair is VDD then VSS, 14 um each with 2 um between, so a
# pair spans exactly the 30 um of a tap. About 6% of each top layer goes to
# each net. Main TopMetal1 pairs stand at every twelfth of the die width, so
# a pair lies under each tap at the sixths of the north and south edges.
#
# Feed pairs of 4 um stand halfway between the main pairs and 30 um inside
# each core edge. In signoff-01, with main pairs only, the Metal1 rails ran
# up to 121 um to a via stack (234 um at the west and east ends): the rails
# carried 1.32 times the EM limit and the west end dropped 1.96% against
# 1.6%. The feed pairs halve the interior runs and end the edge runs at
# 30 um, for about 1.7% more of TopMetal1 to each net.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width   [expr {[$die dx] / double($dbu)}]
set core_x0     [expr {[$core xMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set strap_width   14.0
set strap_spacing 2.0

# pdngen measures an offset from the core edge to the centre of the first
# (VDD) strap, which lies half a strap and half a space before the pair centre.
set centre_shift [expr {($strap_width + $strap_spacing) / 2}]

# Pitches and offsets are rounded to 10 nm, on the manufacturing grid.
set vertical_pitch  [expr {round($die_width / 12.0 * 100) / 100.0}]
set vertical_offset [expr {round(($vertical_pitch - $centre_shift - $core_x0) * 100) / 100.0}]

set horizontal_pitch  [expr {round($core_height / 8.0 * 100) / 100.0}]
set horizontal_offset [expr {round(($horizontal_pitch / 2 - $centre_shift) * 100) / 100.0}]

# ------------------------------------------------------------ core grid
define_pdn_grid -name core -voltage_domains {CORE}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $vertical_pitch -offset $vertical_offset -starts_with POWER -extend_to_boundary
set feed_width   4.0
set feed_shift   [expr {($feed_width + $strap_spacing) / 2}]
set core_width   [expr {[$core dx] / double($dbu)}]
set feed_offset  [expr {round(($vertical_pitch / 2 - $feed_shift - $core_x0) * 100) / 100.0}]
set feed_edge    30.0
add_pdn_stripe -grid core -layer TopMetal1 -width $feed_width -spacing $strap_spacing \
  -pitch $vertical_pitch -offset $feed_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $feed_width -spacing $strap_spacing \
  -pitch $vertical_pitch -offset [expr {$feed_edge - $feed_shift}] -number_of_straps 1 -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $feed_width -spacing $strap_spacing \
  -pitch $vertical_pitch -offset [expr {round(($core_width - $feed_edge - $feed_shift) * 100) / 100.0}] -number_of_straps 1 \
  -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
  -pitch $horizontal_pitch -offset $horizontal_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------ macro grid
# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4 and the
# stock grid never reaches them. Metal5 straps cross them and rise to the
# TopMetal1 straps above. In signoff-01, straps of 3 um at a 40 um pitch
# carried 1.72 times the EM limit; 4 um at a 24 um pitch carry 0.45 of that
# current density for each macro current.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -voltage_domains {CORE} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -spacing 2.0 -pitch 24.0 -offset 6.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
