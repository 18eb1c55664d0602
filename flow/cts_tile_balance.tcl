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
  variable followers  [dict create]
  variable parasitics -placement
  variable step       0.08
  variable offsets    [dict create]
  variable captured   [dict create]
  variable early      [dict create]
  variable early_most 0.2
  variable most_moves 60
}

proc tile_balance::update {} {
  variable parasitics
  estimate_parasitics $parasitics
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
  variable followers
  foreach entry $::clock_advance {
    lassign $entry macro buffer_name leader
    set cell [$block findInst $buffer_name]
    set net [[$cell findITerm X] getNet]
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    set root [list $macro $cell A [lrange $pins 0 0] "macro"]
    lappend result $root
    if {$leader ne ""} { dict lappend followers $leader $root }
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
# pads' overshoot (from 2.68 to 3.03 ns at slow). Once the design has been
# routed globally, each target on the estimate is moved by the root's
# offset from the routes, and each SRAM's by that of its capture flops.
proc tile_balance::targets {roots} {
  variable advance
  variable fixed
  variable offsets
  variable captured
  variable early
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
    set offset [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : 0.0}]
    if {$clock eq "macro"} {
      set capture [arrival_of [lmap flop $::clock_capture_flops($name) {expr {"[$flop getName]/CLK"}}]]
      if {[dict exists $captured $name]} { set capture [expr {$capture + [dict get $captured $name]}] }
      dict set wanted $name [expr {$capture - $advance - $offset}]
    } else {
      set shift [expr {[dict exists $early $name] ? [dict get $early $name] : 0.0}]
      dict set wanted $name [expr {[dict get $latest $clock] - $offset - $shift}]
    }
  }
  return [list $arrivals $wanted]
}

# Mean arrival of each root, and of each SRAM's capture flops
proc tile_balance::measure {roots} {
  set arrivals [dict create]
  set captures [dict create]
  foreach root $roots {
    lassign $root name cell input pins clock
    dict set arrivals $name [arrival_of $pins]
    if {$clock eq "macro"} {
      dict set captures $name [arrival_of [lmap flop $::clock_capture_flops($name) {expr {"[$flop getName]/CLK"}}]]
    }
  }
  return [list $arrivals $captures]
}

# Put count buffers ahead of a root's input, or take them off
proc tile_balance::set_pads {root count} {
  variable pads
  variable pad_master
  variable followers
  lassign $root name cell input
  set block [ord::get_db_block]
  set chain [expr {[dict exists $pads $name] ? [dict get $pads $name] : {}}]
  set pin [$cell findITerm $input]

  # SRAM buffers below this root's pads leave while the chain changes
  set heads {}
  if {[dict exists $followers $name]} {
    foreach follower [dict get $followers $name] {
      lassign $follower follower_name follower_cell follower_input
      set follower_chain [expr {[dict exists $pads $follower_name] ? [dict get $pads $follower_name] : {}}]
      set head [expr {[llength $follower_chain] > 0 ? [[lindex $follower_chain 0] findITerm A] : [$follower_cell findITerm $follower_input]}]
      $head disconnect
      lappend heads $head
    }
  }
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
  foreach head $heads { $head connect [$pin getNet] }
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

# Last pad of each chain sized to the nearest fit
proc tile_balance::trim {roots} {
  variable pads
  variable trims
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
}

proc tile_balance::run {} {
  set roots [roots]
  update
  survey $roots
  if {[info exists ::env(CTS_TILE_SURVEY)] && $::env(CTS_TILE_SURVEY)} {
    write_db $::env(RESULTS_DIR)/4_1_survey.odb
    utl::error FLW 938 "tile balance stopped after its survey (CTS_TILE_SURVEY)"
  }
  fit $roots 1
  trim $roots
  report $roots
  choose_early $roots
  route $roots
}

# Chains sized on a first estimate of a pad's delay, then corrected with
# the delay measured per pad
proc tile_balance::fit {roots measure_step} {
  variable pads
  variable step
  set before [dict create]
  for {set round 0} {$round < 4} {incr round} {
    update
    lassign [targets $roots] arrivals wanted
    if {$measure_step && $round == 1} {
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
}

proc tile_balance::report {roots} {
  variable pads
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

# ------------------------------------------------------------ pads on global routes
# The placement estimate weighs the long top-tree wires and the local nets
# otherwise than the routes do. Balanced on the estimate to within 0.08 ns,
# the roots spread over 0.43 ns on the global routes. So the design is
# routed globally, with the pin access, layers and capacity of the global
# route stage, and each root's arrival on the routes less that on the
# estimate is kept as its offset. The chains are then fitted again on the
# estimate, to the routed target less each offset. Fitted on the routes
# themselves, with incremental routes between the rounds, the chains did
# not settle (108, 412 and 237 of 424 changed in three rounds), and a
# global route without pin access left pins unrouted (EST-0026). Each
# clock's target is its latest root on the routes less that root's chain,
# since no chain can make a root earlier than it is bare; the latest root
# that had no chain left six roots 0.13 to 0.25 ns late once their chains
# were gone. The global route stage routes the design again from scratch.
proc tile_balance::route {roots} {
  variable pads
  variable parasitics
  variable fixed
  variable offsets
  variable captured
  detailed_placement
  pin_access
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
  set_global_routing_layer_adjustment Metal2           0.40
  set_global_routing_layer_adjustment Metal3           0.30
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.05

  # Trunk rule, as cts_repair.tcl makes it and the global route stage routes
  # it (double width, the layer's own spacing). Without it the taps read
  # 0.4 ns later on the routes than in that stage.
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk \
      -width   {Metal2:Metal5 0.40 TopMetal1 3.28} \
      -spacing {Metal2:Metal5 0.42 TopMetal1 3.28}
  }
  set rule [$block findNonDefaultRule clock_trunk]
  set spacings {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    lappend spacings $layer_rule [$layer_rule getSpacing]
    $layer_rule setSpacing [$layer getSpacing]
  }
  set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm pclk] getNet]]
  set trunks [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $trunks [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock] || [string match sg13g2_*df* [[$load getMaster] getName]]} continue
      foreach output [$load getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[llength [[$output getNet] getITerms]] < 2} continue
        dict set trunks [$net getName] $net
        lappend pending [$output getNet]
      }
    }
  }
  dict for {name net} $trunks { $net setNonDefaultRule $rule }

  global_route -congestion_iterations 15 -allow_congestion
  foreach {layer_rule spacing} $spacings { $layer_rule setSpacing $spacing }

  set parasitics -global_routing
  update
  survey $roots
  lassign [measure $roots] routed routed_captures
  set latest $fixed
  foreach clock {clk pclk} {
    set bare {}
    foreach root $roots {
      lassign $root name cell input pins root_clock
      if {$root_clock ne $clock} continue
      set chain_delay 0.0
      if {[dict exists $pads $name] && [llength [dict get $pads $name]] > 0} {
        set first [lindex [dict get $pads $name] 0]
        set chain_delay [expr {[clock_balance::arrival [$cell getName]/$input] - [clock_balance::arrival [$first getName]/A]}]
      }
      lappend bare [expr {[dict get $routed $name] - $chain_delay}]
    }
    if {[llength $bare] > 0} { dict set latest $clock [tcl::mathfunc::max {*}$bare] }
  }
  set fixed $latest
  set parasitics -placement
  update
  lassign [measure $roots] placed placed_captures
  dict for {name arrival} $routed {
    dict set offsets $name [expr {$arrival - [dict get $placed $name]}]
  }
  dict for {name arrival} $routed_captures {
    dict set captured $name [expr {$arrival - [dict get $placed_captures $name]}]
  }

  set spread [lsort -real [dict values $offsets]]
  utl::info FLW 927 [format "tile balance on global routes: targets clk %.3f ns, pclk %.3f ns, offsets %.3f to %.3f ns" \
    [dict get $fixed clk] [dict get $fixed pclk] [lindex $spread 0] [lindex $spread end]]

  fit $roots 0
  trim $roots
  report $roots
}

# ------------------------------------------------------------ early roots for gate enables
# A gate copy is clocked at its root, about 0.45 ns at slow before its
# registers, so an enable launched at the common latency loses that time.
# A root whose registers launch a failing enable may be clocked up to
# early_most before the others, by half the difference between the worst
# setup slack of paths into its registers and out of them. The skew stays
# as it was, because the earliest sinks are the SRAM clock pins, 0.3 ns
# less a pad's tolerance (0.06 ns) before their capture flops, so a root
# 0.2 ns early, with its own pad tolerance and spread (0.06 and 0.07 ns),
# still lies after them. Paths launched from such a root lose the same
# time at hold.
proc tile_balance::choose_early {roots} {
  variable early
  variable early_most
  update
  set owner [dict create]
  set members [dict create]
  set enables {}
  foreach root $roots {
    lassign $root name cell input pins clock
    if {$clock ne "clk"} continue
    foreach pin $pins {
      dict set owner [file dirname $pin] $name
      dict lappend members $name [file dirname $pin]
    }
    if {$input eq "CLK"} { lappend enables {*}[get_pins -quiet [$cell getName]/GATE] }
  }
  set launch [dict create]
  if {[llength $enables] == 0} return
  foreach path_end [find_timing_paths -path_delay max -to $enables -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    set start [string map {[ \\[ ] \\]} [get_full_name [get_property $path_end startpoint]]]
    set register [file dirname $start]
    if {![dict exists $owner $register]} continue
    set name [dict get $owner $register]
    set slack [get_property $path_end slack]
    if {![dict exists $launch $name] || $slack < [dict get $launch $name]} { dict set launch $name $slack }
  }
  set block [ord::get_db_block]
  dict for {name enable_slack} $launch {
    set cells {}
    foreach register [dict get $members $name] { lappend cells {*}[get_cells -quiet $register] }
    # One path a group (clk, asynchronous), and each search frees the paths
    # of the one before
    set capture_slack 1.0
    foreach path_end [find_timing_paths -path_delay max -to $cells -group_path_count 1 -endpoint_path_count 1] {
      set capture_slack [expr {min($capture_slack, [get_property $path_end slack])}]
    }
    set launch_slack $enable_slack
    foreach path_end [find_timing_paths -path_delay max -from $cells -group_path_count 1 -endpoint_path_count 1] {
      set launch_slack [expr {min($launch_slack, [get_property $path_end slack])}]
    }
    set shift [expr {min($early_most, max(0.0, ($capture_slack - $launch_slack) / 2.0))}]
    utl::report [format "early root %-40s enable slack %.3f, launch %.3f, capture %.3f ns: %.3f ns early" \
      $name $enable_slack $launch_slack $capture_slack $shift]
    if {$shift < 0.02} continue
    dict set early $name $shift
    set cell [[[$block findNet $name] getFirstOutput] getInst]
    odb::dbDoubleProperty_create $cell clock_early $shift
  }
  utl::info FLW 928 "[dict size $early] roots clocked early for the gate enables they launch"
}

# ------------------------------------------------------------ last trim on the global routes
# Run by route_repair.tcl on its first full route, ahead of its later
# passes. The global route stage routes the design again, and some roots
# moved by up to 0.28 ns between the tree stage's route and that one. Each
# root may lose or gain one pad, and an early root keeps its pads.
proc tile_balance::routed_roots {} {
  variable pads
  variable followers
  set block [ord::get_db_block]
  set apb [$block findNet u_apb_bridge.apb_clk]
  set pads [dict create]
  set followers [dict create]
  set result {}
  set inputs [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set input CLK
      set output GCLK
    } elseif {[string match clock_root_* $name] || [string match clock_advance_* $name]} {
      set input A
      set output X
    } else {
      continue
    }
    set chain {}
    for {set index 0} {[set pad [$block findInst clock_pad_[$inst getId]_$index]] ne "NULL"} {incr index} {
      lappend chain $pad
    }
    dict set pads $name $chain
    set head [expr {[llength $chain] > 0 ? [[[lindex $chain 0] findITerm A] getNet] : [[$inst findITerm $input] getNet]}]
    set net [[$inst findITerm $output] getNet]
    if {[string match clock_advance_* $name]} {
      set pins {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
      }
      lappend result [list $name $inst A $pins macro $head]
    } else {
      set clock [expr {$head eq $apb ? "pclk" : "clk"}]
      lappend result [list $name $inst $input [registers $net] $clock $head]
      dict set inputs [[$inst findITerm $input] getNet] $name
    }
  }
  foreach root $result {
    lassign $root name cell input pins clock head
    if {$clock eq "macro" && [dict exists $inputs $head]} {
      dict lappend followers [dict get $inputs $head] $root
    }
  }
  return $result
}

# Move of a sink: its own pad and that of the root it follows
proc tile_balance::shifted {name shift leader} {
  set value [expr {[dict exists $shift $name] ? [dict get $shift $name] : 0.0}]
  if {[dict exists $leader $name] && [dict exists $shift [dict get $leader $name]]} {
    set value [expr {$value + [dict get $shift [dict get $leader $name]]}]
  }
  return $value
}

# Skew over the sinks after the moves, with the earliest and latest sink
proc tile_balance::skew {low high shift leader} {
  set first 1e9
  set last -1e9
  set first_name ""
  set last_name ""
  dict for {name value} $low {
    set moved [shifted $name $shift $leader]
    if {$value + $moved < $first} {
      set first [expr {$value + $moved}]
      set first_name $name
    }
    set top [expr {[dict get $high $name] + $moved}]
    if {$top > $last} {
      set last $top
      set last_name $name
    }
  }
  return [list [expr {$last - $first}] $first_name $last_name]
}

proc tile_balance::routed_trim {} {
  variable pads
  variable followers
  variable parasitics
  variable most_moves
  set parasitics -global_routing
  update
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_trunk]
  set roots [routed_roots]

  # Sink arrivals on the routes, and what one pad more or less would move
  set low [dict create]
  set high [dict create]
  set removal [dict create]
  set steps {}
  set leader [dict create]
  set frozen [dict create]
  foreach root $roots {
    lassign $root name cell input pins clock
    if {$clock eq "pclk"} continue
    set values [lsort -real [lmap pin $pins {clock_balance::arrival $pin}]]
    dict set low $name [lindex $values 0]
    dict set high $name [lindex $values end]
    set chain [dict get $pads $name]
    if {[llength $chain] > 0} {
      set delay [expr {[clock_balance::arrival [$cell getName]/$input] - [clock_balance::arrival [[lindex $chain end] getName]/A]}]
      dict set removal $name $delay
      if {[[[lindex $chain end] getMaster] getName] eq "sg13g2_buf_2"} { lappend steps $delay }
    }
    set property [odb::dbDoubleProperty_find $cell clock_early]
    if {$property ne "NULL" && $property ne ""} { dict set frozen $name 1 }
  }
  dict for {name list} $followers {
    foreach follower $list { dict set leader [lindex $follower 0] $name }
  }
  set step [expr {[llength $steps] > 0 ? [mean $steps] : 0.1}]

  # The latest roots lie close together, so a pad off the latest alone
  # gains little. Pads come off the latest roots in turn, and the count
  # with the narrowest skew is kept. Then pads go onto the earliest
  # register roots the same way. An SRAM moves only with the root it
  # follows, so that its advance stays. One greedy move at a time stopped
  # after three moves on roots that differed by less than 5 ps.
  set shift [dict create]
  lassign [skew $low $high $shift $leader] before
  set spread $before
  set late {}
  set early_sinks {}
  dict for {name value} $high {
    if {[dict exists $leader $name] || [string match clock_advance_* $name]} continue
    lappend late [list $name $value]
    lappend early_sinks [list $name [dict get $low $name]]
  }
  set trial $shift
  set count 0
  foreach entry [lsort -real -decreasing -index 1 $late] {
    set name [lindex $entry 0]
    if {[incr count] > $most_moves || [dict exists $frozen $name] || ![dict exists $removal $name]} break
    dict set trial $name [expr {-[dict get $removal $name]}]
    set value [lindex [skew $low $high $trial $leader] 0]
    if {$value < $spread - 0.001} {
      set shift $trial
      set spread $value
    }
  }
  set trial $shift
  set count 0
  foreach entry [lsort -real -increasing -index 1 $early_sinks] {
    set name [lindex $entry 0]
    if {[incr count] > $most_moves || [dict exists $frozen $name] || [dict exists $trial $name]} break
    dict set trial $name $step
    set value [lindex [skew $low $high $trial $leader] 0]
    if {$value < $spread - 0.001} {
      set shift $trial
      set spread $value
    }
  }

  # Apply the moves, then route the changed nets
  foreach root $roots {
    set name [lindex $root 0]
    if {![dict exists $shift $name]} continue
    set count [llength [dict get $pads $name]]
    set count [expr {[dict get $shift $name] > 0 ? $count + 1 : $count - 1}]
    utl::report [format "routed trim %-60s %d pads, sinks %.3f to %.3f ns, moved by %+.3f ns" \
      $name $count [dict get $low $name] [dict get $high $name] [dict get $shift $name]]
    set_pads $root $count
    foreach pad [dict get $pads $name] {
      set net [[$pad findITerm X] getNet]
      if {$rule ne "NULL" && [$net getNonDefaultRule] eq "NULL"} { $net setNonDefaultRule $rule }
    }
  }
  utl::info FLW 929 [format "routed trim: %d pads moved, pad step %.3f ns, clk skew on the routes %.3f ns, %.3f ns expected" \
    [dict size $shift] $step $before $spread]
  return [dict size $shift]
}
