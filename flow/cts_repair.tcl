# ============================================================================
# cts_repair.tcl : macro clock advance, constraints, repair, trunk rule
# ============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------ tree roots beside their drivers
# The tree builder puts each tree's first buffer at the centre of its sinks.
# sg13g2_slgcp_1, the only gate with a test enable, then drives a long wire
# (0.6 ns for a 137-flop group), and so does the clock port's driver. Those
# first buffers are moved beside the gate or the pin, so that the strong
# buffer drives the wire instead.
proc move_beside {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} continue
  set first [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$first getMaster] getName]]} continue
  set box [$inst getBBox]
  move_beside $first [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  incr moved
}

set core [$block getCoreArea]
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set first [$iterm getInst]
    if {![string match sg13g2_buf_* [[$first getMaster] getName]]} continue
    move_beside $first $x $y
    incr moved
  }
}
utl::info FLW 956 "$moved tree root buffers moved beside their driver"

# ------------------------------------------------------------ macro clock advance
# Each SRAM's read data is captured by the flops beside its pins, through the
# X-bounding mux. The SRAM is clocked one buffer level ahead of them. Where
# the capture flops sit behind a clock gate, a buffer from the gate's own
# clock input drives the SRAM, so the SRAM clock is never gated. Otherwise
# the SRAM joins the net that feeds their leaf buffers, or, where that net
# has no room under the fanout limit of 8, a buffer from the level above.
proc is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
  }
  return NULL
}

# Nets from a sink up to the clock port, each with the cell that drives it
proc clock_chain {flop} {
  set chain {}
  set net [[clock_input $flop] getNet]
  while {$net ne "NULL" && [llength $chain] < 40} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend chain [list $net NULL]
      break
    }
    lappend chain [list $net [$driver getInst]]
    set input [clock_input [$driver getInst]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $chain
}

proc fanout {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

set max_fanout 8
set macro_buffer sg13g2_buf_8
set macro_names [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 0}]]

foreach name $macro_names {
  set macro [$block findInst $name]

  # Capture flops, the nearest behind A_DOUT, through at most three cells
  set flops {}
  set frontier {}
  foreach iterm [$macro getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next_frontier {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[[$cell getMaster] isBlock]} continue
        if {[is_flop $cell]} {
          lappend flops $cell
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next_frontier [$output getNet] }
        }
      }
    }
    set frontier [lsort -unique $next_frontier]
    if {[llength $flops] > 0} break
  }
  set flops [lsort -unique $flops]

  # Tap on the tree, by majority over the capture flops
  set votes [dict create]
  foreach flop $flops {
    set chain [clock_chain $flop]
    set gate_level -1
    for {set level 0} {$level < [llength $chain]} {incr level} {
      set driver [lindex $chain $level 1]
      if {$driver ne "NULL" && [is_gate $driver]} { set gate_level $level }
    }
    if {$gate_level >= 0} {
      set tap [list [[lindex $chain [expr {$gate_level + 1}] 0] getName] buffer]
    } elseif {[llength $chain] > 2} {
      set tap [list [[lindex $chain 1 0] getName] direct]
    } else {
      continue
    }
    dict incr votes $tap
  }
  if {[dict size $votes] == 0} {
    utl::error FLW 951 "$name: no capture flop with a buffered clock found"
  }
  lassign [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0] tap_name method
  set tap [$block findNet $tap_name]

  set pins {}
  foreach entry $::macro_clock_pins {
    if {[lindex $entry 0] eq $name} { lappend pins [$macro findITerm [lindex $entry 1]] }
  }

  if {$method eq "direct" && [fanout $tap] + [llength $pins] > $max_fanout} {
    set above [[clock_input [[$tap getFirstOutput] getInst]] getNet]
    if {$above ne "NULL"} { set tap $above }
    set method buffer
  }
  if {$method eq "direct"} {
    foreach pin $pins { $pin connect $tap }
  } else {
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer_name "clock_advance_[$macro getId]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] $buffer_name]
    set net [odb::dbNet_create $block $buffer_name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach pin $pins { $pin connect $net }
  }
  utl::info FLW 952 "$name: [llength $pins] clock pins $method from [$tap getName] (fanout [fanout $tap]), [llength $flops] capture flops"
}

# ------------------------------------------------------------ constraints on the built tree
# Port budgets now count from the mean clock arrival at the registers.
# set_load and set_driving_cell crash this OpenROAD once the timing graph
# exists. The stage's SDC has already set both to the same values, so they
# are skipped while the constraints are read again.
set ::clock_tree_built 1
rename set_load backend_set_load
rename set_driving_cell backend_set_driving_cell
proc set_load {args} {}
proc set_driving_cell {args} {}
source $::env(BACKEND_SDC)
rename set_load {}
rename set_driving_cell {}
rename backend_set_load set_load
rename backend_set_driving_cell set_driving_cell

# ------------------------------------------------------------ clock fanout
# The tree builder drove 16 or 32 leaf buffers from the first buffer of 26
# large gated groups, past the Liberty fanout limit of 8, and repair_design
# leaves clock nets alone. Those loads are split into groups of at most 8
# by location, each behind its own buffer, ahead of the leaf balance; the
# repair below legalizes them. (Split after global route instead, the
# repair stopped with EST-0104 on the new nets.)
set block [ord::get_db_block]
set max_fanout 8
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $max_fanout} continue
  set placed {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend placed [list [$box xMin] [$box yMin] $iterm]
  }
  set placed [lsort -integer -index 0 [lsort -integer -index 1 $placed]]
  set groups [expr {int(ceil([llength $placed] / double($max_fanout)))}]
  set size [expr {int(ceil([llength $placed] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 0]
      incr y [lindex $member 1]
    }
    set name clock_split_[$net getId]_$group
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    set split_net [odb::dbNet_create $block $name]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $split_net
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr splits
  }
}
global_connect
utl::info FLW 957 "$splits clock split buffers inserted"

# ------------------------------------------------------------ leaf balance
source [file join [file dirname [info script]] cts_balance.tcl]
foreach clock_name {clk pclk} {
  clock_balance::run $clock_name
}

# ------------------------------------------------------------ test clock into the APB clock mux
source [file join [file dirname [info script]] cts_test_clock.tcl]

# ------------------------------------------------------------ repair
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup -hold
detailed_placement
optimize_mirroring
utl::info FLW 953 "placement violations after repair: [check_placement -verbose]"

# ------------------------------------------------------------ trunk rule
# Every clock net that feeds another tree cell (buffer, clock gate or clock
# mux) is a trunk and is routed at twice the minimum width and spacing. Leaf
# nets, which feed only register and SRAM clock pins, keep the default rule.
create_ndr -name clock_trunk \
  -width   {Metal2:Metal5 0.40 TopMetal1 3.28} \
  -spacing {Metal2:Metal5 0.42 TopMetal1 3.28}

set pending {}
foreach port {clk pclk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set trunks 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[info exists visited($net)]} continue
  set visited($net) 1
  set feeds_tree 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set cell [[$inst getMaster] getName]
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [get_property $pin is_register_clock] && ![string match sg13g2_*lgcp_* $cell]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      if {[llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] < 2} continue
      set feeds_tree 1
      lappend pending [$output getNet]
    }
  }
  if {!$feeds_tree} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunks
}
utl::info FLW 954 "$trunks clock trunk nets at double width"

# ------------------------------------------------------------ report
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_skew
