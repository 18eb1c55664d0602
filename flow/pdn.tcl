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
# Each main TopMetal1 pair is VDD then VSS, 14 um each with 2 um between, so a
# pair spans exactly the 30 um of a tap. Main TopMetal1 pairs stand at every
# twelfth of the die width, so a pair lies under each tap at the sixths of
# the north and south edges. TopMetal2 pairs cross them over every macro row
# and in every band and channel between the rows. A TopMetal2 pair is two
# 14 um straps 5 um apart: the kit's recommended rule TM2.bR asks 5 um beside
# a TopMetal2 line wider than 5 um over a parallel run of more than 50 um,
# and the pairs run the whole core width. TopMetal1 has no such rule.
#
# The rails drop to TopMetal1 through narrow stacks only. In signoff-05 every
# stack was as wide as its strap, a wall of vias 14 um wide on Metal2 to
# Metal5 at each rail, and the rails ran up to 60 um to one: Metal1 carried
# 1.69 times the EM limit, the detailed router stalled on signal wires against
# those vias, and the shorts to the grid sat beside them. Feed pairs of 2 um
# now stand six to each main period, 20 um either side of each main pair and
# 40 um apart, so no rail runs more than about 20 um to a stack (specification
# section 11.2 derives the pitch). Every stack is at most four cuts wide and
# its Metal2 to Metal5 landings lie on the routing grid.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width   [expr {[$die dx] / double($dbu)}]
set core_x0     [expr {[$core xMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set strap_width   14.0
set strap_spacing 2.0
set top2_spacing  5.0

# pdngen measures an offset from the core edge to the centre of the first
# (VDD) strap, which lies half a strap and half a space before the pair centre.
set centre_shift [expr {($strap_width + $strap_spacing) / 2}]
set top2_shift   [expr {($strap_width + $top2_spacing) / 2}]

# Pitches and offsets are rounded to 10 nm, on the manufacturing grid.
set vertical_pitch  [expr {round($die_width / 12.0 * 100) / 100.0}]
set vertical_offset [expr {round(($vertical_pitch - $centre_shift - $core_x0) * 100) / 100.0}]


set feed_width   2.0
set feed_spacing 2.0
set feed_shift   [expr {($feed_width + $feed_spacing) / 2}]
set feed_pitch   [expr {round($vertical_pitch / 6.0 * 100) / 100.0}]
set feed_offset  [expr {round(($feed_pitch / 2 - $feed_shift - $core_x0) * 100) / 100.0}]

# ------------------------------------------------------------ core grid
define_pdn_grid -name core -voltage_domains {CORE}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $vertical_pitch -offset $vertical_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $feed_width -spacing $feed_spacing \
  -pitch $feed_pitch -offset $feed_offset -starts_with POWER -extend_to_boundary

# One TopMetal2 pair lies over each macro row and one in each band or
# channel between rows (two in a band over 250 um tall), so that every feed
# segment between the macros meets a pair of its own: the feeds are cut over
# the macros after pdngen (flow/taps.tcl).
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend rows [list [expr {[[$inst getBBox] yMin] / double($dbu)}] [expr {[[$inst getBBox] yMax] / double($dbu)}]]
}
set merged {}
foreach row [lsort -real -index 0 $rows] {
  lassign $row low high
  if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
  } else {
    lappend merged [list $low $high]
  }
}
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set pair_centres {}
set band_low $core_y0
foreach row $merged {
  lassign $row low high
  set band [expr {$low - $band_low}]
  if {$band > 250.0} {
    lappend pair_centres [expr {$band_low + $band / 3}] [expr {$band_low + 2 * $band / 3}]
  } elseif {$band >= 30.0} {
    lappend pair_centres [expr {($band_low + $low) / 2}]
  }
  lappend pair_centres [expr {($low + $high) / 2}]
  set band_low $high
}
if {$core_y1 - $band_low >= 30.0} { lappend pair_centres [expr {($band_low + $core_y1) / 2}] }

# A pair also runs along each edge just inside the taps (2 um clear of
# their 30 um squares), so the main straps meet TopMetal2 at the tap. With
# the nearest pair at the centre of the bitmap row, the main strap under a
# north tap stood above its neighbours there, and the macros' Metal5 straps
# carried the difference at 1.7 times their EM limit on the grid estimate.
set die_y1 [expr {[$die yMax] / double($dbu)}]
lappend pair_centres [expr {30.0 + 2.0 + $strap_width + $top2_spacing / 2}] \
  [expr {$die_y1 - 30.0 - 2.0 - $strap_width - $top2_spacing / 2}]
foreach centre $pair_centres {
  add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $top2_spacing \
    -pitch $core_height -offset [expr {round(($centre - $core_y0 - $top2_shift) * 100) / 100.0}] \
    -number_of_straps 1 -starts_with POWER
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4 \
  -ongrid {Metal2 Metal3 Metal4 Metal5}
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
