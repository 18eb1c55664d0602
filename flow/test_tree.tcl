# ============================================================================
# test_tree.tcl : buffer trees for the scan enable and test mode
# ============================================================================

# test_se reaches every scan flop and clock gate (about 8,500 pins) and
# test_mode about 600. Left to repair_design, each became a chain of buf_1,
# eight loads per stage and over a hundred stages deep (47 ns at slow). Here
# the loads are grouped by location, eight to a buffer, level by level, so
# the depth is log8 of the fanout. The trees are dont_touch until global
# placement is done, because timing-driven placement removes every buffer it
# may touch and rebuilds the chains; flow/global_place.tcl frees them for
# repair_design to size.

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set core   [$block getCoreArea]
set buffer [[ord::get_db] findMaster sg13g2_buf_4]
set fanout 8

# Loads in serpentine order over strips about as tall as a square holding
# eight of them, then cut into runs of eight.
proc group_by_location {items strip size} {
  set keyed {}
  foreach item $items {
    lassign [lindex $item 1] x y
    set row [expr {int($y / $strip)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  set groups {}
  for {set start 0} {$start < [llength $ordered]} {incr start $size} {
    lappend groups [lrange $ordered $start [expr {$start + $size - 1}]]
  }
  return $groups
}

foreach port_name {test_se test_mode} {
  set root [[$block findBTerm $port_name] getNet]

  # Below the port's input buffer, once placement has added one
  set port_loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $port_loads] == 1 && [string match input* [[[lindex $port_loads 0] getInst] getName]]} {
    set root [[[lindex $port_loads 0] getInst] findITerm X] getNet]
  }

  # every load as {iterm {x y}}
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm [[$iterm getInst] getLocation]]
    }
  }
  set total [llength $loads]
  set level 0
  set created {}
  while {[llength $loads] > $fanout} {
    set strip [expr {sqrt(double([$core dx]) * [$core dy] * $fanout / [llength $loads])}]
    set next {}
    set index 0
    foreach group [group_by_location $loads $strip $fanout] {
      set sum_x 0.0
      set sum_y 0.0
      foreach item $group {
        lassign [lindex $item 1] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set name "${port_name}_tree_${level}_${index}"
      set inst [odb::dbInst_create $block $buffer $name]
      set net  [odb::dbNet_create $block $name]
      [$inst findITerm X] connect $net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      set x [expr {round($sum_x / [llength $group])}]
      set y [expr {round($sum_y / [llength $group])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend created $inst $net
      [$inst findITerm A] connect $root
      lappend next [list [$inst findITerm A] [list $x $y]]
      incr index
    }
    set loads $next
    incr level
  }
  foreach {inst net} $created {
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
  }
  utl::info FLW 950 "test_tree: $port_name drives $total pins through $level levels of sg13g2_buf_4"
}
