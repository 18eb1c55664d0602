# ============================================================================
# eco_port_nets.tcl : port nets keep their routed wires through the ECO
# ============================================================================

# A port net runs from its pin to the cell that the port feeds or that
# drives it, and several cross an SRAM: the peer_data pins on the south
# edge below stripe bank 0 slice 0 feed buffers in the channel above it.
# Over the macro a rerouted net meets the macro's Metal4 supply pins and
# the Metal5 straps. The ECO (flow/finish_eco.tcl) therefore holds every
# signal port net through its setup sizing and hold repair, and the cells
# on the port nets through the sizing: the hold repair puts its delay after
# the port's buffer, and no port net changes its pins or its cells, so none
# loses its routed wire through these repairs. The electrical fixes ahead
# of them may still resize a port's cell that drives a slew or load
# violator, which routes its port net again. eco_check_port_nets stops the
# round if a new cell stands on a port net.
#
# On the placed database of 4d3ebd6 (scripts/eco_port_probe.tcl, one thread) a hold repair to a
# margin of 0.3 ns put 8,583 delay cells in both ways and reached the same
# worst hold (-0.102 ns on the placement estimate); with the port nets free
# 194 of them stood on port nets (peer_data among them) and the check
# stopped with FLW-0978, with the nets held it passed. The setup sizing
# resized none of the 846 port cells, held or not.

# The signal port nets and the cells on them that are not held already,
# as two lists of names.
proc eco_port_objects {} {
  set block [ord::get_db_block]
  set nets {}
  set cells {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$net getName] ni $nets} { lappend nets [$net getName] }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch] || [$inst getName] in $cells} continue
      lappend cells [$inst getName]
    }
  }
  return [list $nets $cells]
}

# Holds or releases (hold 1 or 0) the objects of eco_port_objects. The hold
# is set with set_dont_touch, which the resizer reads: the database's own
# flag on a net alone did not keep repair_timing -hold off the port nets in
# a trial on a placed database of this design (194 delay cells on port nets
# with the flag, none with set_dont_touch, 8,583 in both). The cells are
# held only through the setup sizing: with them held, repair_timing -hold
# stopped on a register whose output feeds a held cell (RSZ-3009).
proc eco_port_hold {objects hold what} {
  lassign $objects nets cells
  set command [expr {$hold ? "set_dont_touch" : "unset_dont_touch"}]
  if {"nets" in $what && [llength $nets] > 0} { $command [get_nets $nets] }
  if {"cells" in $what && [llength $cells] > 0} { $command [get_cells $cells] }
  if {$hold} {
    utl::info FLW 908 "ECO: [expr {"nets" in $what ? [llength $nets] : 0}] port nets and [expr {"cells" in $what ? [llength $cells] : 0}] cells on them held"
  }
}

# Stops with FLW-0978 when a cell that is not a key of the dict known
# (cell name to anything: the cells before the edits) stands on a signal
# port net.
proc eco_check_port_nets {known} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![dict exists $known $name]} { lappend found "$name on [$net getName]" }
    }
  }
  if {[llength $found] > 0} {
    utl::error FLW 978 "ECO: [llength $found] new cells on port nets: [lrange $found 0 9]"
  }
  utl::info FLW 909 "ECO: no new cell on a port net"
}
