# ============================================================================
# cts_prepare.tcl : take the SRAM clock pins off the register tree
# ============================================================================

# The tree builder balances macro sinks against the registers, but each SRAM
# must be clocked one buffer level ahead of its capture flops. Its clock pins
# are detached here and joined to the built tree in cts_repair.tcl.
set block [ord::get_db_block]
set ::macro_clock_pins {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match *CLK $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}

utl::info FLW 950 "[llength $::macro_clock_pins] SRAM clock pins taken off the tree"


# ------------------------------------------------------------ clock wire estimate
# Clock nets route on Metal4 to TopMetal1 (flow/route_layers.tcl), but the
# platform estimates clock wires with the average of the lower layers
# (2.5 ohm/mm). On the placement of flow-06, the tree built with that
# estimate measured 2.36 to 3.81 ns at slow; with Metal5's resistance and
# capacitance it measured 1.80 to 2.57 ns, with the same options
# (runs/backend-04-clock.rst).
set_wire_rc -clock -layer Metal5
