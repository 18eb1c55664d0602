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

# The SRAM clock pins hang from the tap of their capture flops' tile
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

set macro_tiles [dict create]
foreach name [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 0}]] {
  set macro [$block findInst $name]
  set flops [top_capture_flops $macro]
  if {[llength $flops] == 0} { utl::error FLW 940 "$name: no capture flop found behind its read data" }
  set count [dict create]
  foreach flop $flops { dict incr count [clock_tiles::of_inst $flop] }
  set tile [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
  dict set macro_tiles $name [list $tile $flops]
  set ::clock_capture_flops($name) $flops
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

# One copy of each gate per tile, every copy on the same GATE and SCE nets.
# The gate itself serves the tile with most of its registers.
set copies 0
set gate_tiles [dict create]
dict for {key pins} $gated {
  lassign $key gate tile
  dict lappend gate_tiles $gate [list $tile [llength $pins]]
}
dict for {gate tiles} $gate_tiles {
  set tiles [lsort -integer -decreasing -index 1 $tiles]
  set gclk [[$gate findITerm GCLK] getNet]
  set number 0
  foreach entry $tiles {
    set tile [lindex $entry 0]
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
      foreach iterm [dict get $gated [list $gate $tile]] {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    [$cell findITerm CLK] connect $tap_net
    top_place $cell $x $y
    lappend roots [$net getName]
    incr number
  }
}
utl::info FLW 942 "[dict size $gate_tiles] clock gates, $copies copies added, [llength $roots] local roots of clk"

# ------------------------------------------------------------ SRAM clock pins
set ::clock_advance {}
foreach entry $::macro_clock_pins {
  lassign $entry name pin
  set macro [$block findInst $name]
  set buffer_name clock_advance_[$macro getId]
  if {[$block findInst $buffer_name] eq "NULL"} {
    lassign [dict get $macro_tiles $name] tile flops
    set box [[$macro findITerm $pin] getBBox]
    set net [top_buffer $root_master $buffer_name [lindex [dict get $taps $tile] 0] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend ::clock_advance [list $name $buffer_name]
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

proc top_centroid {members} {
  set x 0
  set y 0
  foreach member $members {
    incr x [lindex $member 0]
    incr y [lindex $member 1]
  }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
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

  set groups [top_clusters $leaves 8]
  foreach group $groups {
    lassign [top_centroid $group] x y
    set mid_net [top_buffer $leaf_master clock_mid_[incr mid_count] $net $x $y]
    foreach member $group { [[lindex $member 2] findITerm A] connect $mid_net }
  }
}
utl::info FLW 943 "local trees: [llength $roots] roots, $mid_count middle and $leaf_count leaf buffers"
set ::clock_tile_roots $roots

# The stock stage calls the tree builder next, which would build the trees
# above again; in this mode it has nothing left to do.
rename ::clock_tree_synthesis ::clock_tree_synthesis_stock
proc ::clock_tree_synthesis {args} {
  utl::info FLW 937 "tree builder not run: the trees were built by cts_top_tree.tcl"
}

global_connect
detailed_placement
