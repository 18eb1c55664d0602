# ============================================================================
# cts_top_tree.tcl : H-tree to the tile taps, gates copied per tile
# ============================================================================

# Sourced by cts_prepare.tcl once the SRAM clock pins are off the tree. It
# builds every clock net down to the register pins, and cts_tile_balance.tcl
# then pads the local roots to one latency.
source [file join [file dirname [info script]] clock_tiles.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set top_master  [$db findMaster sg13g2_buf_16]
set root_master [$db findMaster sg13g2_buf_8]

proc top_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc top_place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc top_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  top_place $inst $x $y
  return $net
}

proc top_centroid {members} {
  set x 0
  set y 0
  foreach member $members {
    incr x [lindex $member 0]
    incr y [lindex $member 1]
  }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

proc top_is_gate {inst} { string match sg13g2_*lgcp_* [[$inst getMaster] getName] }
proc top_is_flop {inst} { string match sg13g2_*df* [[$inst getMaster] getName] }

# ------------------------------------------------------------ sinks of clk by tile
# ungated: tile -> register clock pins on the port net
# gated:   {gate tile} -> register clock pins on its output
# extra:   tile -> other pins on the port net (the APB clock mux)
set clk_net [[$block findBTerm clk] getNet]
set ungated [dict create]
set gated   [dict create]
set extra   [dict create]
set weights [dict create]
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[top_is_gate $inst]} {
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set tile [clock_tiles::of_inst [$load getInst]]
      dict lappend gated [list $inst $tile] $load
      dict lappend weights $tile [top_centre [$load getInst]]
    }
  } elseif {[top_is_flop $inst]} {
    set tile [clock_tiles::of_inst $inst]
    dict lappend ungated $tile $iterm
    dict lappend weights $tile [top_centre $inst]
  } else {
    set tile [clock_tiles::of_inst $inst]
    dict lappend extra $tile $iterm
    dict lappend weights $tile [top_centre $inst]
  }
}

# Capture flops of an SRAM, the nearest behind its read data
proc top_capture_flops {macro} {
  set flops {}
  set frontier {}
  foreach iterm [$macro getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0 && [llength $flops] == 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[[$cell getMaster] isBlock]} continue
        if {[top_is_flop $cell]} {
          lappend flops $cell
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set frontier [lsort -unique $next]
  }
  return [lsort -unique $flops]
}

foreach name [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 0}]] {
  set macro [$block findInst $name]
  set flops [top_capture_flops $macro]
  if {[llength $flops] == 0} { utl::error FLW 940 "$name: no capture flop found behind its read data" }
  set ::clock_capture_flops($name) $flops
}

# Capture gate of each SRAM, the gate above most of its capture flops
set capture_gates [dict create]
foreach name [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 0}]] {
  set count [dict create]
  foreach flop $::clock_capture_flops($name) {
    set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [top_is_gate [$driver getInst]]} { dict incr count [$driver getInst] }
  }
  if {[dict size $count] == 0} continue
  set gate [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
  dict set capture_gates $gate $name

  # The pads set the SRAM against every register of its capture gate. The
  # flops nearest its read data were only a few of them (5 of 64 on bitmap
  # macro 0), and its clock pins came after some of the others.
  set ::clock_capture_flops($name) [lmap load [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[$load isInputSignal] && [top_is_flop [$load getInst]] ? [$load getInst] : [continue]}}]
}

# ------------------------------------------------------------ top tree
# A buffered node is a sg13g2_buf_16 at its geometric point, and the others
# only join wires. The tap stands at the centre of its tile's sinks. Nodes
# without sinks below them are left out.
set used [dict keys $weights]
set ::clock_top_nets [dict create]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
set pin_net [top_buffer $top_master clock_top_pin $clk_net $pin_x $pin_y]
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_top_pin"} { $iterm disconnect }
}

set parents [list [list pin $pin_net]]
set nodes_made 0
set taps [dict create]
foreach node [clock_tiles::nodes] {
  lassign $node level x y tiles
  set live [lmap tile $tiles {expr {$tile in $used ? $tile : [continue]}}]
  if {[llength $live] == 0} continue
  # parent: the node one level up whose tiles hold these
  set input ""
  foreach parent $parents {
    lassign $parent parent_tiles parent_net
    if {$parent_tiles eq "pin" || [lindex $tiles 0] in $parent_tiles} { set input $parent_net }
  }
  if {$level == $clock_tiles::levels} {
    set sx 0
    set sy 0
    foreach point [dict get $weights [lindex $live 0]] {
      incr sx [lindex $point 0]
      incr sy [lindex $point 1]
    }
    set count [llength [dict get $weights [lindex $live 0]]]
    set x [expr {$sx / $count}]
    set y [expr {$sy / $count}]
    set net [top_buffer $top_master clock_tap_[lindex $live 0] $input $x $y]
    dict set taps [lindex $live 0] [list $net $x $y]
  } elseif {$level in $clock_tiles::buffered} {
    set net [top_buffer $top_master clock_top_${level}_$nodes_made $input $x $y]
  } else {
    set net $input
  }
  lappend parents [list $tiles $net]
  if {$level in $clock_tiles::buffered} { incr nodes_made }
}
utl::info FLW 941 "top tree: $nodes_made branch buffers, [dict size $taps] taps"

# ------------------------------------------------------------ roots below each tap
set roots {}
dict for {tile pins} $ungated {
  lassign [dict get $taps $tile] tap_net x y
  set root_net [top_buffer $root_master clock_root_$tile $tap_net $x $y]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $root_net
  }
  lappend roots [$root_net getName]
}
dict for {tile pins} $extra {
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect [lindex [dict get $taps $tile] 0]
  }
}

# One copy of each gate per tile that holds at least a leaf's worth of its
# registers, every copy on the same GATE and SCE nets. The gate itself
# serves the tile with most of its registers. Each copy lengthens the
# enable net, and the placement leaves most gated groups with a tail of
# tiles holding one to seven registers (301 of 635 copies on the present
# flow's placement), so a tile below copy_min hangs on the copy whose tap is
# nearest its registers, unless none lies within copy_reach. With a reach
# of 400 um the copies that took registers from two tiles away spread over
# up to 0.32 ns on the global routes and came 0.25 ns after the others.
set copy_min   8
set copy_reach [expr {250 * [$block getDbUnitsPerMicron]}]
set copies 0
set hung_tiles 0
set gate_tiles [dict create]
dict for {key pins} $gated {
  lassign $key gate tile
  dict lappend gate_tiles $gate [list $tile [llength $pins]]
}
dict for {gate tiles} $gate_tiles {
  set tiles [lsort -integer -decreasing -index 1 $tiles]
  set owners [dict create]

  # An SRAM's capture gate is not copied. Its registers, spread along the
  # macro's edge over up to nine tiles, stay on one root, which the SRAM
  # buffer follows where that root stands near the SRAM's clock pins.
  # Copied, the SRAM followed the copy with most capture flops and the
  # others kept only the top tree in common with it (bitmap macro 0 read
  # paths, -0.43 ns on the global routes).
  if {[dict exists $capture_gates $gate]} {
    foreach entry $tiles { dict set owners [lindex $entry 0] [lindex $tiles 0 0] }
    set hung_tiles [expr {$hung_tiles + [llength $tiles] - 1}]
  }
  foreach entry $tiles {
    lassign $entry tile count
    if {[dict exists $owners $tile]} continue
    set points [lmap iterm [dict get $gated [list $gate $tile]] {top_centre [$iterm getInst]}]
    lassign [top_centroid $points] cx cy
    set nearest ""
    set distance 0
    foreach kept [lsort -unique [dict values $owners]] {
      lassign [dict get $taps $kept] tap_net x y
      set length [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$nearest eq "" || $length < $distance} {
        set nearest $kept
        set distance $length
      }
    }
    if {$nearest eq "" || $count >= $copy_min || $distance > $copy_reach} {
      dict set owners $tile $tile
    } else {
      dict set owners $tile $nearest
      incr hung_tiles
    }
  }
  set gclk [[$gate findITerm GCLK] getNet]
  set number 0
  foreach entry $tiles {
    set tile [lindex $entry 0]
    if {[dict get $owners $tile] != $tile} continue
    lassign [dict get $taps $tile] tap_net x y
    if {$number == 0} {
      set cell $gate
      [$gate findITerm CLK] disconnect
      set net $gclk
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_tile$tile"]
      set net [odb::dbNet_create $block "[$gclk getName]_tile$tile"]
      $net setSigType CLOCK
      foreach pin {GATE SCE} { [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      [$cell findITerm GCLK] connect $net
      dict for {member owner} $owners {
        if {$owner != $tile} continue
        foreach iterm [dict get $gated [list $gate $member]] {
          $iterm disconnect
          $iterm connect $net
        }
      }
      incr copies
    }
    [$cell findITerm CLK] connect $tap_net
    top_place $cell $x $y
    lappend roots [$net getName]
    incr number
  }
}
utl::info FLW 942 "[dict size $gate_tiles] clock gates, $copies copies added, $hung_tiles tiles hung on a nearby copy, [llength $roots] local roots of clk"

# ------------------------------------------------------------ SRAM clock pins
# Each SRAM's buffer hangs at the input of the local root that clocks most
# of its capture flops and follows that root's pads (cts_tile_balance.tcl),
# so that the SRAM and those flops share the tree down to that root. Hung
# from a tap, an SRAM shared only the top tree with capture flops in other
# tiles, and the 5% derate on both branches below the split took most of
# the 0.3 ns advance on the read paths of bitmap macro 0.
set ::clock_advance {}
foreach entry $::macro_clock_pins {
  lassign $entry name pin
  set macro [$block findInst $name]
  set buffer_name clock_advance_[$macro getId]
  if {[$block findInst $buffer_name] eq "NULL"} {
    set count [dict create]
    foreach flop $::clock_capture_flops($name) { dict incr count [[[$flop findITerm CLK] getNet] getName] }
    set leader [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    set leader_cell [[[$block findNet $leader] getFirstOutput] getInst]
    set leader_input [$leader_cell findITerm [expr {[top_is_gate $leader_cell] ? "CLK" : "A"}]]
    set box [[$macro findITerm $pin] getBBox]
    set net [top_buffer $root_master $buffer_name [$leader_input getNet] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend ::clock_advance [list $name $buffer_name $leader]
  }
  [$macro findITerm $pin] connect [$block findNet $buffer_name]
}

# ------------------------------------------------------------ the APB clock
# The mux output feeds two gates and twelve registers directly; those get a
# root of their own, so that all three subtrees can be balanced.
set apb_net [$block findNet u_apb_bridge.apb_clk]
set apb_flops [lmap iterm [$apb_net getITerms] {
  expr {[$iterm isInputSignal] && [top_is_flop [$iterm getInst]] ? $iterm : [continue]}}]
set sx 0
set sy 0
foreach iterm $apb_flops {
  lassign [top_centre [$iterm getInst]] x y
  incr sx $x
  incr sy $y
}
set apb_root [top_buffer $root_master clock_root_apb $apb_net \
  [expr {$sx / [llength $apb_flops]}] [expr {$sy / [llength $apb_flops]}]]
foreach iterm $apb_flops {
  $iterm disconnect
  $iterm connect $apb_root
}
lappend roots [$apb_root getName]
# The bridge's gates move to the centre of their registers, which the
# placer left up to 0.5 mm away.
foreach iterm [$apb_net getITerms] {
  if {![$iterm isInputSignal] || ![top_is_gate [$iterm getInst]]} continue
  set gate [$iterm getInst]
  set gclk [[$gate findITerm GCLK] getNet]
  set points [lmap load [$gclk getITerms] {expr {[$load isInputSignal] ? [top_centre [$load getInst]] : [continue]}}]
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  top_place $gate [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
  lappend roots [$gclk getName]
}

# ------------------------------------------------------------ local trees
# Below every root the sinks are clustered by location into leaves of at
# most 8 (the Liberty fanout limit) and the leaves into groups of at most 8.
# The tree builder made 4 to 5 levels below a 124-register gate (its
# branches are binary), 1.45 ns at slow against about 0.5 ns here. A gate
# that drove its leaves itself (sg13g2_slgcp_1, the only gate with a test
# enable) took up to 1.2 ns over a tile, so gates drive middle buffers too.
proc top_clusters {members limit} {
  if {[llength $members] <= $limit} { return [list $members] }
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $members]
  # halves in whole clusters, so that every leaf but one is full
  set groups [expr {int(ceil([llength $sorted] / double($limit)))}]
  set half [expr {int(ceil($groups / 2.0)) * $limit}]
  if {$half >= [llength $sorted]} { set half [expr {[llength $sorted] / 2}] }
  return [concat [top_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [top_clusters [lrange $sorted $half end] $limit]]
}

set leaf_master [$db findMaster sg13g2_buf_8]
set leaf_count 0
set mid_count 0
foreach root $roots {
  set net [$block findNet $root]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [top_centre [$iterm getInst]] x y
    lappend sinks [list $x $y $iterm]
  }
  set leaves {}
  foreach cluster [top_clusters $sinks 8] {
    lassign [top_centroid $cluster] x y
    set leaf [odb::dbInst_create $block $leaf_master clock_leaf_[incr leaf_count]]
    set leaf_net [odb::dbNet_create $block clock_leaf_$leaf_count]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    foreach member $cluster {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    top_place $leaf $x $y
    lappend leaves [list $x $y $leaf]
  }

  # A root with a single leaf drives it itself. Below a gate that leaves
  # one buffer level between the gate's clock and its registers, so the
  # pads take the gate's clock later and its enable gains that level.
  # Every root then moves from its tap to the centre of the buffers it
  # drives, and its pads with it. A gate copy left at its tap drove the
  # registers hung on it from a neighbouring tile over up to 300 um, and
  # its root came 0.19 ns after every other.
  set driver [[$net getFirstOutput] getInst]
  if {[llength $leaves] == 1} {
    [[lindex $leaves 0 2] findITerm A] connect $net
    top_place $driver [lindex $leaves 0 0] [lindex $leaves 0 1]
    continue
  }
  set points {}
  foreach group [top_clusters $leaves 8] {
    lassign [top_centroid $group] x y
    set mid_net [top_buffer $leaf_master clock_mid_[incr mid_count] $net $x $y]
    foreach member $group { [[lindex $member 2] findITerm A] connect $mid_net }
    lappend points [list $x $y]
  }
  top_place $driver {*}[top_centroid $points]
}
utl::info FLW 943 "local trees: [llength $roots] roots, $mid_count middle and $leaf_count leaf buffers"

# Each SRAM buffer stands beside the root it follows and drives the wire to
# the SRAM's clock pins itself. Left at those pins, it hung their wire on
# the last pad of its root (sg13g2_buf_2), and that root's chain swung
# between two pads and none from round to round. A root more than
# follow_reach from the SRAM's clock pins is not followed, and the buffer
# stays at the pins on the nearest tap: bitmap macro 0 followed a root
# whose wire to its pins left it 0.28 ns later than its target, and its
# buffer beside a capture gate far from its clock pins drove them at
# 0.46 ns of slew.
set follow_reach [expr {200 * [$block getDbUnitsPerMicron]}]
set advance {}
foreach entry $::clock_advance {
  lassign $entry name buffer_name leader
  set buffer [$block findInst $buffer_name]
  lassign [top_centre $buffer] x y
  lassign [top_centre [[[$block findNet $leader] getFirstOutput] getInst]] leader_x leader_y
  if {abs($x - $leader_x) + abs($y - $leader_y) > $follow_reach} {
    set leader ""
    set nearest ""
    dict for {tile tap} $taps {
      lassign $tap tap_net tap_x tap_y
      set length [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$nearest eq "" || $length < $distance} {
        set nearest $tap_net
        set distance $length
      }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $nearest
  } else {
    top_place $buffer $leader_x $leader_y
  }
  lappend advance [list $name $buffer_name $leader]
}
set ::clock_advance $advance
set ::clock_tile_roots $roots

# The stock stage calls the tree builder next, which would build the trees
# above again; in this mode it has nothing left to do.
rename ::clock_tree_synthesis ::clock_tree_synthesis_stock
proc ::clock_tree_synthesis {args} {
  utl::info FLW 937 "tree builder not run: the trees were built by cts_top_tree.tcl"
}

global_connect
detailed_placement
