# ============================================================================
# cts_test_clock.tcl : where the APB clock mux takes the test clock
# ============================================================================

# Sourced by cts_repair.tcl after the leaf balance, with the flow's
# constraints read again and clock_balance's procedures loaded.
#
# Under test_mode the APB clock mux (u_apb_bridge.u_clock_mux.u_cell) passes
# clk from A1 to the APB registers. The tree builder takes A1 as a sink of
# clk and pads it with delay buffers to the registers' insertion, and the
# APB tree below the mux then adds its own delay: in signoff-01 the APB
# registers were clocked 2.32 ns after the mean register arrival in shift
# (limit 1.2 ns), behind twenty delay buffers, and the tester's apb_wdata
# missed hold there by 2.13 ns.
#
# Here A1 is moved to the clk net, on its path from the clock port, whose
# arrival plus the delay from the mux to the APB registers comes nearest the
# mean arrival over the clk registers. Buffers left without loads go.

namespace eval test_clock {}

proc test_clock::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Arrival at a net: at its driver's output, or at the port
proc test_clock::net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [clock_balance::arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  }
  return 0.0
}

proc test_clock::run {} {
  set block [ord::get_db_block]
  set mux [$block findInst u_apb_bridge.u_clock_mux.u_cell]
  if {$mux eq "NULL"} {
    utl::error FLW 970 "no APB clock mux u_apb_bridge.u_clock_mux.u_cell"
  }
  set a1 [$mux findITerm A1]
  set old_net [$a1 getNet]

  estimate_parasitics -placement
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end

  # mean register arrivals of each clock, and the mux's own input arrival
  set clk_arrivals {}
  foreach entry [clock_balance::registers clk] {
    set a [clock_balance::arrival [[lindex $entry 0] getName]/CLK]
    if {$a ne ""} { lappend clk_arrivals $a }
  }
  set apb_arrivals {}
  foreach entry [clock_balance::registers pclk] {
    set a [clock_balance::arrival [[lindex $entry 0] getName]/CLK]
    if {$a ne ""} { lappend apb_arrivals $a }
  }
  set a0_arrival [clock_balance::arrival [$mux getName]/A0]
  if {[llength $clk_arrivals] == 0 || [llength $apb_arrivals] == 0 || $a0_arrival eq ""} {
    utl::error FLW 971 "no clock arrivals at the clk or pclk registers or the mux"
  }
  set below  [expr {[mean $apb_arrivals] - $a0_arrival}]
  set target [expr {[mean $clk_arrivals] - $below}]

  # nets from A1 up to the clock port, each with its arrival
  set candidates {}
  set net $old_net
  while {$net ne "NULL" && [llength $candidates] < 60} {
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    lappend candidates [list $net [net_arrival $net] $loads]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [clock_balance::clock_input_of [$driver getInst]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }

  # the nearest that has room for one more load under the fanout limit
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival loads
    if {$arrival eq ""} continue
    if {$net ne $old_net && $loads >= 8} continue
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} { set best [list $net $error $arrival] }
  }
  if {$best eq ""} {
    utl::error FLW 972 "no net on the test clock path has an arrival"
  }
  lassign $best new_net error arrival
  set old_arrival [net_arrival $old_net]
  set old_name [$old_net getName]
  if {$new_net eq $old_net} {
    utl::info FLW 973 [format "test clock: A1 stays on %s (arrival %.3f ns, target %.3f ns)" \
      [$old_net getName] $old_arrival $target]
    return
  }
  $a1 disconnect
  $a1 connect $new_net

  # buffers left driving nothing, from the old net upward
  set removed 0
  set net $old_net
  while {$net ne "NULL" && $net ne $new_net} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > 0 || [llength [$net getBTerms]] > 0} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [clock_balance::clock_input_of $inst]
    if {$input eq "NULL"} break
    set up [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $up
  }
  utl::info FLW 974 [format "test clock: A1 moved from %s (arrival %.3f ns) to %s (arrival %.3f ns) for a target of %.3f ns (clk registers %.3f ns mean, mux to APB registers %.3f ns); %d buffers removed" \
    $old_name $old_arrival [$new_net getName] $arrival $target [mean $clk_arrivals] $below $removed]
}

# The one clock input of a buffer or gate
proc clock_balance::clock_input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
  }
  return NULL
}

test_clock::run
