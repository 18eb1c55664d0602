# ============================================================================
# cts_trim.tcl : take out the tree builder's surplus delay buffers
# ============================================================================

# The tree builder pads each branch with chains of delay buffers
# (delaybuf_*) up to the latency of its slowest branch, by its own estimate
# of the tree as it builds it. cts_repair.tcl then moves the first buffer of
# each gate's tree beside the gate and cuts spread leaves, which makes the
# large gated groups, the branches that set that latency, faster. The
# padding of the other branches stays, so they come late, and the insertion
# delay follows the builder's first estimate rather than the finished tree.
#
# Each round times the tree and lifts late subtrees one buffer: the clock
# input of a buffer or clock gate moves from its driver's output to the net
# that feeds that driver, so the subtree skips the driver's delay. A cell
# qualifies when its latest register lies after the median plus
# late_margin and its earliest stays no earlier than the median less
# early_margin once the driver's delay is gone; the window is fixed from
# the first round's median. The driver must be a buffer and the net above
# must be driven by a buffer too (a clock gate is too weak to drive more
# of its tree), that driver must stand no more than reach um further from
# the cell than the old one, and the net above must stay within the
# Liberty fanout limit. Cells with the most registers go first, and nothing
# on one path to the root moves twice in a round. A round that makes the
# latest register later is undone and its moves are tried one at a time,
# each kept only if the latest register is no later and the earliest stays
# in the window. Drivers left without loads are deleted with their nets.
# Needs propagated clocks and estimated parasitics; sourced by
# cts_repair.tcl ahead of the leaf balance, for clk.

namespace eval clock_trim {
  variable late_margin 0.15
  variable early_margin 0.2
  variable max_fanout 8
  variable rounds 12
  # most added wire, um, from the net above to the moved cell
  variable reach 50
}

proc clock_trim::distance {a b} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set p [$a getBBox]
  set q [$b getBBox]
  return [expr {(abs(([$p xMin] + [$p xMax]) - ([$q xMin] + [$q xMax])) + \
                 abs(([$p yMin] + [$p yMax]) - ([$q yMin] + [$q yMax]))) / (2.0 * $scale)}]
}

proc clock_trim::is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc clock_trim::is_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc clock_trim::is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc clock_trim::fanout {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

proc clock_trim::pin_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL"} { set latest [expr {[$path arrival] * 1e9}] }
  }
  return $latest
}

proc clock_trim::arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { return "" }
  return [pin_arrival $pin]
}

# Timing again on the changed tree
proc clock_trim::update {} {
  estimate_parasitics -placement
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
}

# Arrival of every register of one clock, by instance name
proc clock_trim::register_arrivals {clock_name} {
  set block [ord::get_db_block]
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} continue
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] != 1 || [get_name [lindex $pin_clocks 0]] ne $clock_name} continue
    set a [pin_arrival $pin]
    if {$a eq ""} {
      utl::error FLW 981 "clock trim: no clock arrival at [$inst getName]/CLK"
    }
    dict set arrivals [$inst getName] $a
  }
  return $arrivals
}

# The clock's tree from its port: for every buffer and clock gate, the cell
# that drives it (or "" under the port), and the latest and earliest
# register below it. Registers are the leaves; other cells end the walk.
proc clock_trim::tree {clock_name arrivals} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock_name] getNet]
  set parent [dict create]
  set order {}
  set pending [list [list $port_net ""]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net driver
    set pending [lrange $pending 0 end-1]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      if {!([is_buffer $cell] || [is_gate $cell])} continue
      set name [$cell getName]
      if {[dict exists $parent $name]} continue
      if {$driver eq ""} { dict set parent $name "" } else { dict set parent $name $driver }
      lappend order $cell
      set out [$cell findITerm [expr {[is_gate $cell] ? "GCLK" : "X"}]]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend pending [list [$out getNet] $name]
      }
    }
  }
  # latest and earliest register below each cell, children before parents
  set span [dict create]
  foreach cell [lreverse $order] {
    set out [$cell findITerm [expr {[is_gate $cell] ? "GCLK" : "X"}]]
    set low ""
    set high ""
    set count 0
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      foreach load [[$out getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set next [[$load getInst] getName]
        if {[dict exists $arrivals $next]} {
          set values [list [dict get $arrivals $next] [dict get $arrivals $next] 1]
        } elseif {[dict exists $span $next] && [dict get $parent $next] eq [$cell getName]} {
          set values [dict get $span $next]
        } else {
          continue
        }
        lassign $values l h c
        if {$l eq ""} continue
        set low [expr {$low eq "" ? $l : min($low, $l)}]
        set high [expr {$high eq "" ? $h : max($high, $h)}]
        incr count $c
      }
    }
    dict set span [$cell getName] [list $low $high $count]
  }
  return [list $parent $span]
}

proc clock_trim::median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc clock_trim::ends {arrivals} {
  set values [dict values $arrivals]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# A cell's clock input moved to the net above its driver; returns what
# undoes it
proc clock_trim::lift {cell} {
  set in [$cell findITerm [expr {[is_gate $cell] ? "CLK" : "A"}]]
  set old_net [$in getNet]
  set driver [[$old_net getFirstOutput] getInst]
  set new_net [[$driver findITerm A] getNet]
  $in disconnect
  $in connect $new_net
  return [list $in $old_net $driver]
}

proc clock_trim::restore {change} {
  lassign $change in old_net driver
  $in disconnect
  $in connect $old_net
}

proc clock_trim::run {clock_name} {
  variable late_margin
  variable early_margin
  variable max_fanout
  variable rounds
  variable reach
  set block [ord::get_db_block]

  update
  set arrivals [register_arrivals $clock_name]
  if {[dict size $arrivals] == 0} {
    utl::error FLW 982 "clock trim: no register clocked by $clock_name"
  }
  set median [median [dict values $arrivals]]
  set late_limit [expr {$median + $late_margin}]
  set early_limit [expr {$median - $early_margin}]
  lassign [ends $arrivals] low high
  utl::info FLW 983 [format "clock trim, %s: %d registers, %.3f to %.3f ns, median %.3f ns, window %.3f to %.3f ns" \
    $clock_name [dict size $arrivals] $low $high $median $early_limit $late_limit]

  set removed {}
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [tree $clock_name $arrivals] parent span
    # candidates: cells whose registers may all come one buffer earlier
    set candidates {}
    dict for {name driver} $parent {
      if {$driver eq ""} continue
      set cell [$block findInst $name]
      set above [$block findInst $driver]
      if {![is_buffer $above]} continue
      set up_net [[$above findITerm A] getNet]
      if {$up_net eq "NULL" || [$up_net getFirstOutput] eq "NULL"} continue
      # the net above must not reach much further than the driver did
      set up_driver [[$up_net getFirstOutput] getInst]
      # a clock gate is too weak to drive more of its tree
      if {![is_buffer $up_driver]} continue
      if {[distance $up_driver $cell] > [distance $above $cell] + $reach} continue
      lassign [dict get $span $name] earliest latest count
      if {$earliest eq "" || $latest <= $late_limit} continue
      set delay [expr {[arrival $driver/X] - [arrival $driver/A]}]
      if {$earliest - $delay < $early_limit} continue
      set depth 0
      for {set up $name} {[dict get $parent $up] ne ""} {set up [dict get $parent $up]} { incr depth }
      lappend candidates [list $count $depth $name]
    }
    # whole groups first: most registers, then nearest the root
    set candidates [lsort -integer -decreasing -index 0 [lsort -integer -index 1 [lsort -index 2 $candidates]]]
    set chosen [dict create]
    set fanout_used [dict create]
    set changes {}
    foreach candidate $candidates {
      lassign $candidate count depth name
      # nothing on its path to the root is moved in the same round
      set clash 0
      for {set up $name} {$up ne ""} {set up [dict get $parent $up]} {
        if {[dict exists $chosen $up]} { set clash 1; break }
      }
      if {$clash} continue
      set driver [dict get $parent $name]
      set above [$block findInst $driver]
      set up_net [[$above findITerm A] getNet]
      set old_net [[$above findITerm X] getNet]
      # the driver goes where this was its only load; else the net above takes one more load
      set extra [expr {[fanout $old_net] == 1 ? 0 : 1}]
      set used [expr {[dict exists $fanout_used [$up_net getName]] ? [dict get $fanout_used [$up_net getName]] : 0}]
      if {[fanout $up_net] + $used + $extra > $max_fanout} continue
      dict set fanout_used [$up_net getName] [expr {$used + $extra}]
      dict set chosen $name 1
      lappend changes [lift [$block findInst $name]]
    }
    if {[llength $changes] == 0} break

    update
    set new_arrivals [register_arrivals $clock_name]
    lassign [ends $new_arrivals] new_low new_high
    if {$new_high > $high + 0.005 || ($new_low < $early_limit && $new_low < $low - 0.005)} {
      # undone, then tried one at a time
      foreach change [lreverse $changes] { restore $change }
      utl::info FLW 984 [format "clock trim round %d: %d cells moved up gave %.3f to %.3f ns; undone, tried one at a time" \
        $round [llength $changes] $new_low $new_high]
      set kept {}
      set cur_low $low
      set cur_high $high
      foreach change $changes {
        lassign $change in old_net driver
        set cell [$in getInst]
        set trial [lift $cell]
        update
        set trial_arrivals [register_arrivals $clock_name]
        lassign [ends $trial_arrivals] trial_low trial_high
        if {$trial_high > $cur_high + 0.005 || ($trial_low < $early_limit && $trial_low < $cur_low - 0.005)} {
          restore $trial
        } else {
          lappend kept $trial
          set new_arrivals $trial_arrivals
          set new_low $trial_low
          set new_high $trial_high
          set cur_low $trial_low
          set cur_high $trial_high
        }
      }
      update
      if {[llength $kept] == 0} {
        set new_arrivals [register_arrivals $clock_name]
        lassign [ends $new_arrivals] new_low new_high
        utl::info FLW 987 [format "clock trim round %d: no single move kept, registers %.3f to %.3f ns" $round $new_low $new_high]
        break
      }
      set changes $kept
    }
    lappend removed {*}$changes
    set arrivals $new_arrivals
    set low $new_low
    set high $new_high
  }

  # drivers left without loads, and their nets, go
  set deleted 0
  set drivers [dict create]
  foreach change $removed {
    dict set drivers [[lindex $change 2] getName] 1
  }
  foreach name [lsort [dict keys $drivers]] {
    set driver [$block findInst $name]
    set out_net [[$driver findITerm X] getNet]
    if {$out_net ne "NULL" && [fanout $out_net] > 0} continue
    odb::dbInst_destroy $driver
    if {$out_net ne "NULL"} { odb::dbNet_destroy $out_net }
    incr deleted
  }
  update
  lassign [ends [register_arrivals $clock_name]] low high
  utl::info FLW 986 [format "clock trim, %s: %d cells moved up, %d buffers left without loads deleted, registers %.3f to %.3f ns after" \
    $clock_name [llength $removed] $deleted $low $high]
}
