# ============================================================================
# topmetal2_close_strap.tcl : a copy of a database with a TopMetal2 strap
# drawn 2 um beside a wide one, for the self-test of the floorplan check
# ============================================================================

# The first TopMetal2 strap wider than 5 um gets a VSS line of its own width
# 2 um above it over its whole length, which breaks the kit's rule TM2.bR.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set swire [lindex [[$block findNet VSS] getSWires] 0]
set added 0
foreach net [$block getNets] {
  if {$added} break
  foreach wire [$net getSWires] {
    if {$added} break
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[$box getDY] <= round(5.0 * $dbu) || [$box getDX] <= round(50.0 * $dbu)} continue
      set y0 [expr {[$box yMax] + round(2.0 * $dbu)}]
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $y0 [$box xMax] [expr {$y0 + [$box getDY]}] STRIPE
      puts "added a VSS TopMetal2 line 2 um above [$net getName] at y [expr {[$box yMin] / double($dbu)}] um"
      set added 1
      break
    }
  }
}
if {!$added} {
  puts "no TopMetal2 strap wider than 5 um"
  exit 1
}
write_db $::env(CLOSE_STRAP_ODB)
