# ============================================================================
# scan_restitch.tcl : scan chains and test trees by final location
# ============================================================================

# The chains and the test trees are first built on the placement without
# pins (flow/scan_stitch.tcl), and the timing-driven placement then moves
# many flops far from their neighbours in the chain. In signoff-06 the flop
# u_src_ingress.g_buffer[0].data_q[100] fed the scan input of a reorder
# register 620 um away across two SRAM rows, and that link (462.5 fF) was
# the load of the worst setup path. Here the chains are cut and stitched
# again in the same serpentine order on the placed locations, and both test
# trees are rebuilt, before the electrical repair.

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

# ------------------------------------------------------------ cut the chains
set cut 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  [$inst findITerm SCD] disconnect
  incr cut
}

# Buffers left driving nothing, from repairs of the old links. The test
# trees are still held from placement, so they are freed first.
foreach inst [$block getInsts] {
  if {[regexp {^(test_se|test_mode)_tree_} [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
  if {[regexp {^(test_se|test_mode)_tree_} [$net getName]]} { $net setDoNotTouch 0 }
}
set removed 0
for {set pass 0} {$pass < 20} {incr pass} {
  set dangling {}
  foreach inst [$block getInsts] {
    if {![restitch_is_buffer $inst]} continue
    # the ports' own buffers stay (in signoff-07 five scan_in buffers went)
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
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

# ------------------------------------------------------------ order by placed location
set dbu   [$block getDefUnits]
set strip [expr {round(60.0 * $dbu)}]
set chain_count 8
set keyed {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $strip}]
  lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

set total [llength $ordered]
set base  [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set start 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set hops {}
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

  # ------------------------------------------------------------ stitch
  set previous [restitch_port_net "scan_in\[$chain\]"]
  set before ""
  puts $report "chain $chain length [llength $flops]"
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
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

  # The output buffer of scan_out takes the new last flop
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [restitch_is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    $port connect $previous
  }
}
close $report

set hops [lsort -real $hops]
set long 0
set sum 0.0
foreach hop $hops {
  set sum [expr {$sum + $hop}]
  if {$hop > 100.0} { incr long }
}
utl::info FLW 932 [format "scan_restitch: %d flops in %d chains, %d buffers of old links removed, links %.0f um in all, %d over 100 um, longest %.0f um" \
  $total $chain_count $removed $sum $long [lindex $hops end]]

# ------------------------------------------------------------ test trees again
source [file join [file dirname [info script]] test_tree.tcl]
