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

# ------------------------------------------------------------ clock gates beside their registers
# The placer puts each clock gate near the logic of its enable, up to 1.2 mm
# from its registers. With CTS_GATE_CENTRE=1 each gate moves to the centre
# of its registers, and the tree stage legalizes it. A tree stage on the
# release placement with this and CTS_PIN_TRUNK ended with worse setup and
# a later latest register, since the enable wires grow and the widest
# groups keep their spread, so it stays off by default.
if {$::env(CTS_GATE_CENTRE)} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set x 0
    set y 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
    if {$loads == 0} continue
    set master [$inst getMaster]
    $inst setLocation [expr {$x / $loads - [$master getWidth] / 2}] [expr {$y / $loads - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 958 "$moved clock gates moved to the centre of their registers"
}
if {$::env(CTS_GATE_CLONE)} { source [file join [file dirname [info script]] cts_gate_clone.tcl] }
if {$::env(CTS_TILE_TREE)} { source [file join [file dirname [info script]] cts_top_tree.tcl] }

# ------------------------------------------------------------ clock wire estimate
# Clock nets route on Metal4 to TopMetal1 (flow/route_layers.tcl), but the
# platform estimates clock wires with the average of the lower layers
# (2.5 ohm/mm). On the placement of flow-06, the tree built with that
# estimate measured 2.36 to 3.81 ns at slow; with Metal5's resistance and
# capacitance it measured 1.80 to 2.57 ns, with the same options
# (runs/backend-04-clock.rst).
set_wire_rc -clock -layer Metal5
