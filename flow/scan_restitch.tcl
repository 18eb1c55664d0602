# ============================================================================
# scan_restitch.tcl : scan chains and test trees by final location
# ============================================================================

# The chains and the test trees are first built on the placement without
# pins (flow/scan_stitch.tcl), and the timing-driven placement then moves
# many flops far from their neighbours in the chain. In signoff-06 the flop
# u_src_ingress.g_buffer[0].data_q[100] fed the scan input of a reorder
# register 620 um away across two SRAM rows, and that link (462.5 fF) was
# the load of the worst setup path. Here the chains are cut and stitched
# again on the placed locations, by clock group, and both test trees are
# rebuilt, before the electrical repair.

set block [ord::get_db_block]

proc restitch_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The port's own input buffer stays; the tree starts below it
proc restitch_port_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[restitch_is_buffer $inst] && [string match input* [$inst getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# ------------------------------------------------------------ scan port buffers
# Timing-driven placement rebuffers long port nets and can put a repair
# buffer (wire*, place*) in place of a port's own buffer. On the placement
# of signoff-13, scan_in[2] and scan_in[3] fed wire25315 and wire14175 in
# place of input9197 and input9198, the cut left both without loads, and the
# cleanup removed them with the old links, so the first flops went onto the
# ports. A buffer fed from a port is therefore kept, a scan port's buffer is
# found by its place on the net and added where none is left, and it stands
# at the port's pin.
proc restitch_at_pin {inst port} {
  set core [[ord::get_db_block] getCoreArea]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set master [$inst getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc restitch_new_buffer {port_name} {
  set block [ord::get_db_block]
  set name "[string map {\[ _ \] {}} $port_name]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
  [$buffer findITerm X] connect [odb::dbNet_create $block ${name}_net]
  utl::info FLW 926 "scan_restitch: $port_name had no buffer of its own, $name added"
  return $buffer
}

# The net below the buffer of a scan input
proc restitch_scan_input {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  set net [$port getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [restitch_is_buffer [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
  } else {
    set buffer [restitch_new_buffer $port_name]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect [[$buffer findITerm X] getNet]
    }
    [$buffer findITerm A] connect $net
  }
  restitch_at_pin $buffer $port
  return [[$buffer findITerm X] getNet]
}

# The buffer of a scan output takes the chain's last flop
proc restitch_scan_output {port_name net} {
  set port [[ord::get_db_block] findBTerm $port_name]
  set driver NULL
  if {[$port getNet] ne "NULL"} { set driver [[$port getNet] getFirstOutput] }
  if {$driver ne "NULL" && [restitch_is_buffer [$driver getInst]]} {
    set buffer [$driver getInst]
    [$buffer findITerm A] disconnect
  } else {
    set buffer [restitch_new_buffer $port_name]
    $port disconnect
    $port connect [[$buffer findITerm X] getNet]
  }
  [$buffer findITerm A] connect $net
  restitch_at_pin $buffer $port
}

# Buffers and delay cells that drive nothing, other than a port's own
proc restitch_remove_idle {} {
  set block [ord::get_db_block]
  set removed 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set dangling {}
    foreach inst [$block getInsts] {
      if {![restitch_is_buffer $inst] && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL" && [llength [$input getBTerms]] > 0} continue
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL"} {
        lappend dangling $inst NULL
        continue
      }
      if {[llength [$net getBTerms]] > 0} continue
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 0} { lappend dangling $inst $net }
    }
    if {[llength $dangling] == 0} break
    foreach {inst net} $dangling {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
    }
  }
  return $removed
}

# ------------------------------------------------------------ cut the chains
set cut 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  [$inst findITerm SCD] disconnect
  incr cut
}

# The links' old buffers and delay cells. The test trees are still held
# from placement, so they are freed first.
foreach inst [$block getInsts] {
  if {[regexp {^(test_se|test_mode)_tree_} [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
  if {[regexp {^(test_se|test_mode)_tree_} [$net getName]]} { $net setDoNotTouch 0 }
}
set removed [restitch_remove_idle]

# ------------------------------------------------------------ flatten the test trees
foreach port_name {test_se test_mode} {
  set root [restitch_port_net $port_name]
  set leaves {}
  set tree {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[restitch_is_buffer $inst]} {
        $inst setDoNotTouch 0
        lappend tree $inst
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend leaves $iterm
      }
    }
  }
  foreach iterm $leaves {
    $iterm disconnect
    $iterm connect $root
  }
  set tree_nets [lmap inst $tree {[$inst findITerm X] getNet}]
  foreach inst $tree { odb::dbInst_destroy $inst }
  foreach net [lsort -unique $tree_nets] {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 931 "scan_restitch: $port_name tree of [llength $tree] buffers flattened onto [llength $leaves] pins"
}

# ------------------------------------------------------------ clock groups
# After the tree stage a register's clock comes from the tap of its clock
# tile, through its own gate's copy for that tile where it is gated
# (flow/clock_tiles.tcl). Flops of one group share that subtree, so the
# chains visit the groups whole and link two groups only where they must.
source [file join [file dirname [info script]] clock_tiles.tcl]

# The gate, the clock mux of the APB half, or none for the clk port
proc restitch_gate {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} { return none }
  return [[$driver getInst] getName]
}

# ------------------------------------------------------------ order by placed location
# Tiles are visited in a serpentine over the tile grid. Inside a tile the
# next group is the one with an end nearest the last flop, entered from that
# end, and the flops of a group follow a serpentine of strips.
set dbu [$block getDefUnits]
set chain_count 8
set group_of [dict create]
set members  [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set tile [clock_tiles::of_inst $inst]
  set group [list $tile [restitch_gate $inst]]
  dict set group_of $inst $group
  dict lappend members $group $inst

  # Legalization and the tree stage still move flops by up to about 20 um,
  # which takes some across a tile border after their links are built. The
  # tile is kept on the flop (clock_tile), so that the tree stage can clock
  # it from the tile that its links were built for.
  set property [odb::dbIntProperty_find $inst clock_tile]
  if {$property eq "NULL"} {
    odb::dbIntProperty_create $inst clock_tile $tile
  } else {
    $property setValue $tile
  }
}

# A group's strips are sized to its own spread and count, about
# sqrt(3 A / n), so that a sparse group does not cross its tile on every
# strip of a fixed height.
set tiles [dict create]
dict for {group flops} $members {
  set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
  set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
  set width  [expr {max($dbu, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max($dbu, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set strip  [expr {max($dbu, round(sqrt(3.0 * $width * $height / [llength $flops])))}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach flop $flops x $xs y $ys {
    set row [expr {($y - $bottom) / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  dict lappend tiles [lindex $group 0] [lmap item $keyed {lindex $item 2}]
}

set ordered {}
set here [lrange [clock_tiles::core] 0 1]
set columns $clock_tiles::columns
for {set visit 0} {$visit < $columns * $clock_tiles::rows} {incr visit} {
  set tile_row [expr {$visit / $columns}]
  set column   [expr {$tile_row % 2 ? $columns - 1 - $visit % $columns : $visit % $columns}]
  set tile     [expr {$tile_row * $columns + $column}]
  if {![dict exists $tiles $tile]} continue
  set remaining [dict get $tiles $tile]
  while {[llength $remaining] > 0} {
    set nearest inf
    for {set index 0} {$index < [llength $remaining]} {incr index} {
      foreach end {0 end} {
        lassign [[lindex $remaining $index $end] getLocation] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$distance < $nearest} {
          set nearest $distance
          set best $index
          set reverse [expr {$end eq "end"}]
        }
      }
    }
    set flops [lindex $remaining $best]
    if {$reverse} { set flops [lreverse $flops] }
    set remaining [lreplace $remaining $best $best]
    lappend ordered {*}$flops
    set here [[lindex $flops end] getLocation]
  }
}

# ------------------------------------------------------------ cut and stitch
# Every link between two groups drives its SCD pin through a delay cell, so
# that it holds at the fast corner across the register skew of the clock
# budget (specification section 9.1). The cell stands beside the launching
# flop, which then carries no long wire on its functional output.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set total [llength $ordered]
set base  [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set start 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set hops {}
set delay_count 0
set group_count [dict size $members]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set flops  [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  # A chain must not end on a synchronizer's first stage
  set last [expr {$length - 1}]
  while {$last > 0 && [string match *stage_first* [[lindex $flops $last] getName]]} {
    set flops [lreplace $flops [expr {$last - 1}] $last [lindex $flops $last] [lindex $flops [expr {$last - 1}]]]
    incr last -1
  }

  set previous [restitch_scan_input "scan_in\[$chain\]"]
  set before ""
  set chain_groups 1
  set chain_delays {}
  puts $report "chain $chain length [llength $flops]"
  foreach flop $flops {
    set scd [$flop findITerm SCD]
    if {$before ne "" && [dict get $group_of $flop] ne [dict get $group_of $before]} {
      set name "scan_delay_${chain}_[llength $chain_delays]"
      set delay [odb::dbInst_create $block $delay_master $name]
      set net   [odb::dbNet_create $block ${name}_net]
      [$delay findITerm A] connect $previous
      [$delay findITerm X] connect $net
      lassign [$before getLocation] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set previous $net
      incr chain_groups
      lappend chain_delays $name
      puts $report "  delay $name from [join [dict get $group_of $before] /] to [join [dict get $group_of $flop] /]"
    }
    $scd connect $previous
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$flop getId]"]
      $q connect $net
    }
    set previous [$q getNet]
    if {$before ne ""} {
      lassign [$before getLocation] x0 y0
      lassign [$flop getLocation] x1 y1
      lappend hops [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    }
    set before $flop
    puts $report "  [$flop getName]"
  }
  incr delay_count [llength $chain_delays]
  utl::info FLW 933 [format "scan_restitch: chain %d of %d flops in %d clock groups, %d links between groups, %d delay cells" \
    $chain [llength $flops] $chain_groups [llength $chain_delays] [llength $chain_delays]]

  restitch_scan_output "scan_out\[$chain\]" $previous
}
close $report

# The buffers between the old last flops and the scan outputs
incr removed [restitch_remove_idle]

set hops [lsort -real $hops]
set long 0
set sum 0.0
foreach hop $hops {
  set sum [expr {$sum + $hop}]
  if {$hop > 100.0} { incr long }
}
utl::info FLW 932 [format "scan_restitch: %d flops in %d chains, %d buffers of old links removed, links %.0f um in all, %d over 100 um, longest %.0f um" \
  $total $chain_count $removed $sum $long [lindex $hops end]]
utl::info FLW 934 [format "scan_restitch: %d clock groups, %d delay cells (%s, %.0f um2)" \
  $group_count $delay_count [$delay_master getName] [expr {$delay_count * [$delay_master getWidth] * [$delay_master getHeight] / double($dbu * $dbu)}]]

# ------------------------------------------------------------ test trees again
source [file join [file dirname [info script]] test_tree.tcl]
