# ============================================================================
# cts_tile_balance.tcl : local subtrees padded to one latency
# ============================================================================

# Sourced by cts_repair.tcl on a tree from cts_top_tree.tcl, with the
# constraints read on the built tree and clock_balance's procedures loaded.
# Every local root (ungated root buffer, clock gate, SRAM clock buffer) gets
# a chain of buffers at its input, so that the mean arrival at its registers
# meets the latest subtree's of the same clock, and each SRAM's clock pins
# meet its capture flops' mean less the advance.
namespace eval tile_balance {
  variable advance    0.3
  variable pad_master sg13g2_buf_2
  variable trims      {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
  variable pads       [dict create]
}

proc tile_balance::update {} {
  estimate_parasitics -placement
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
}

proc tile_balance::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins below a net, through buffers and gates
proc tile_balance::registers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*df* $master]} {
        lappend found "[$inst getName]/CLK"
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp_* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
  }
  return $found
}

# A root: {name cell input_pin pins target_kind}
proc tile_balance::roots {} {
  set block [ord::get_db_block]
  set apb_gates {}
  foreach iterm [[$block findNet u_apb_bridge.apb_clk] getITerms] {
    if {[$iterm isInputSignal]} { lappend apb_gates [[$iterm getInst] getName] }
  }
  set result {}
  foreach name $::clock_tile_roots {
    set net [$block findNet $name]
    set cell [[$net getFirstOutput] getInst]
    set input [expr {[string match sg13g2_*lgcp_* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set clock [expr {[$cell getName] in $apb_gates ? "pclk" : "clk"}]
    lappend result [list $name $cell $input [registers $net] $clock]
  }
  foreach entry $::clock_advance {
    lassign $entry macro buffer_name
    set cell [$block findInst $buffer_name]
    set net [[$cell findITerm X] getNet]
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    lappend result [list $macro $cell A [lrange $pins 0 0] "macro"]
  }
  return $result
}

proc tile_balance::arrival_of {pins} {
  set values {}
  foreach pin $pins {
    set arrival [clock_balance::arrival $pin]
    if {$arrival ne ""} { lappend values $arrival }
  }
  if {[llength $values] == 0} { return "" }
  return [mean $values]
}

# Wanted mean arrival of each root. The latest root of each clock before any
# pad sets its target once; taken afresh each round, it crept up by the
# pads' overshoot (from 2.68 to 3.03 ns at slow).
proc tile_balance::targets {roots} {
  variable advance
  variable fixed
  set latest [dict create clk -1e9 pclk -1e9]
  set arrivals [dict create]
  foreach root $roots {
    lassign $root name cell input pins clock
    set arrival [arrival_of $pins]
    if {$arrival eq ""} { utl::error FLW 944 "$name: no clock arrival at its registers" }
    dict set arrivals $name $arrival
    if {$clock ne "macro" && $arrival > [dict get $latest $clock]} { dict set latest $clock $arrival }
  }
  if {![info exists fixed]} { set fixed $latest }
  set latest $fixed
  set wanted [dict create]
  foreach root $roots {
    lassign $root name cell input pins clock
    if {$clock eq "macro"} {
      set capture [arrival_of [lmap flop $::clock_capture_flops($name) {expr {"[$flop getName]/CLK"}}]]
      dict set wanted $name [expr {$capture - $advance}]
    } else {
      dict set wanted $name [dict get $latest $clock]
    }
  }
  return [list $arrivals $wanted]
}

# Put count buffers ahead of a root's input, or take them off
proc tile_balance::set_pads {root count} {
  variable pads
  variable pad_master
  lassign $root name cell input
  set block [ord::get_db_block]
  set chain [expr {[dict exists $pads $name] ? [dict get $pads $name] : {}}]
  set pin [$cell findITerm $input]
  while {[llength $chain] > $count} {
    set last [lindex $chain end]
    set above [[$last findITerm A] getNet]
    set below [[$last findITerm X] getNet]
    $pin disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $below
    $pin connect $above
    set chain [lrange $chain 0 end-1]
  }
  set box [$cell getBBox]
  while {[llength $chain] < $count} {
    set above [$pin getNet]
    set pad_name clock_pad_[$cell getId]_[llength $chain]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_master] $pad_name]
    set below [odb::dbNet_create $block $pad_name]
    $below setSigType CLOCK
    [$pad findITerm A] connect $above
    [$pad findITerm X] connect $below
    $pin disconnect
    $pin connect $below
    $pad setLocation [$box xMin] [$box yMin]
    $pad setPlacementStatus PLACED
    lappend chain $pad
  }
  dict set pads $name $chain
}

# Arrivals at the taps and at the roots before any pad
proc tile_balance::survey {roots} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match clock_tap_* [$inst getName]]} continue
    lappend taps [clock_balance::arrival [$inst getName]/X]
  }
  set taps [lsort -real $taps]
  utl::info FLW 947 [format "tile taps: %d from %.3f to %.3f ns, median %.3f" [llength $taps] \
    [lindex $taps 0] [lindex $taps end] [lindex $taps [expr {[llength $taps] / 2}]]]
  set rows {}
  foreach root $roots {
    lassign $root name cell input pins clock
    set values [lsort -real [lmap pin $pins {clock_balance::arrival $pin}]]
    if {[llength $values] == 0} continue
    lappend rows [list $name $clock [llength $values] [mean $values] [lindex $values 0] [lindex $values end]]
  }
  foreach clock {clk pclk macro} {
    set sorted [lsort -real -index 3 [lmap row $rows {expr {[lindex $row 1] eq $clock ? $row : [continue]}}]]
    if {[llength $sorted] == 0} continue
    set count [llength $sorted]
    utl::info FLW 939 [format "%s roots: %d, mean arrival %.3f / %.3f / %.3f / %.3f ns (least, 10%%, 90%%, most)" $clock $count \
      [lindex $sorted 0 3] [lindex $sorted [expr {$count / 10}] 3] [lindex $sorted [expr {$count * 9 / 10}] 3] [lindex $sorted end 3]]
    foreach row [concat [lrange $sorted 0 2] [lrange $sorted end-5 end]] {
      utl::report [format "  %-60s %4d registers  mean %.3f  from %.3f to %.3f" [lindex $row 0] [lindex $row 2] [lindex $row 3] [lindex $row 4] [lindex $row 5]]
    }
  }
}

proc tile_balance::run {} {
  variable pads
  variable trims
  set roots [roots]
  update
  survey $roots
  if {[info exists ::env(CTS_TILE_SURVEY)] && $::env(CTS_TILE_SURVEY)} {
    write_db $::env(RESULTS_DIR)/4_1_survey.odb
    utl::error FLW 938 "tile balance stopped after its survey (CTS_TILE_SURVEY)"
  }

  # Chains sized on a first estimate of a pad's delay, then corrected with
  # the delay measured per pad
  set step 0.08
  set before [dict create]
  for {set round 0} {$round < 4} {incr round} {
    update
    lassign [targets $roots] arrivals wanted
    if {$round == 1} {
      set steps {}
      foreach root $roots {
        set name [lindex $root 0]
        if {![dict exists $pads $name] || [llength [dict get $pads $name]] == 0} continue
        lappend steps [expr {([dict get $arrivals $name] - [dict get $before $name]) / [llength [dict get $pads $name]]}]
      }
      if {[llength $steps] > 0 && [mean $steps] > 0.01} { set step [mean $steps] }
    }
    set before $arrivals
    set moved 0
    foreach root $roots {
      set name [lindex $root 0]
      set have [expr {[dict exists $pads $name] ? [llength [dict get $pads $name]] : 0}]
      set need [expr {[dict get $wanted $name] - [dict get $arrivals $name]}]
      set count [expr {max(0, $have + int(round($need / $step)))}]
      if {$count != $have} {
        set_pads $root $count
        incr moved
      }
    }
    utl::info FLW 945 [format "tile balance round %d: %d chains changed, pad step %.3f ns" $round $moved $step]
    if {$moved == 0} break
  }

  # Last pad of each chain sized to the nearest fit
  update
  lassign [targets $roots] arrivals wanted
  set best [dict create]
  foreach trim $trims {
    foreach root $roots {
      set name [lindex $root 0]
      if {![dict exists $pads $name] || [llength [dict get $pads $name]] == 0} continue
      [lindex [dict get $pads $name] end] swapMaster [[ord::get_db] findMaster $trim]
    }
    update
    lassign [targets $roots] arrivals wanted
    foreach root $roots {
      set name [lindex $root 0]
      if {![dict exists $pads $name] || [llength [dict get $pads $name]] == 0} continue
      set error [expr {abs([dict get $wanted $name] - [dict get $arrivals $name])}]
      if {![dict exists $best $name] || $error < [lindex [dict get $best $name] 1]} {
        dict set best $name [list $trim $error]
      }
    }
  }
  dict for {name fit} $best {
    [lindex [dict get $pads $name] end] swapMaster [[ord::get_db] findMaster [lindex $fit 0]]
  }

  update
  lassign [targets $roots] arrivals wanted
  set total 0
  set worst 0.0
  foreach root $roots {
    set name [lindex $root 0]
    set count [expr {[dict exists $pads $name] ? [llength [dict get $pads $name]] : 0}]
    incr total $count
    set error [expr {[dict get $arrivals $name] - [dict get $wanted $name]}]
    if {abs($error) > abs($worst)} { set worst $error }
    utl::report [format "tile balance %-60s %-5s %2d pads  arrival %.3f  wanted %.3f" $name [lindex $root 4] $count \
      [dict get $arrivals $name] [dict get $wanted $name]]
  }
  utl::info FLW 946 [format "tile balance: %d pads on %d roots, worst root off its target by %.3f ns" $total [llength $roots] $worst]
}
