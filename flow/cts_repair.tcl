# ============================================================================
# cts_repair.tcl : macro clock advance, constraints, repair, trunk rule
# ============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------ tree roots beside their drivers
# The tree builder puts each tree's first buffer at the centre of its sinks.
# sg13g2_slgcp_1, the only gate with a test enable, then drives a long wire
# (0.6 ns for a 137-flop group). That first buffer is moved beside the gate,
# so that the strong buffer drives the wire instead.
proc clock_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_beside {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [expr {$::env(CTS_TILE_TREE) ? {} : [$block getInsts]}] {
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

utl::info FLW 956 "$moved gate tree roots moved beside their gate"

# ------------------------------------------------------------ leaf buffers beside their registers
# Legalization pushes tree buffers that the builder dropped on an SRAM up to
# 270 um away, and a leaf buffer then drives its registers over that
# distance (clock pin slews past 150 ps at typical). With CTS_LEAF_CENTRE=1
# each buffer that drives only register clock pins is moved to the centre of
# those registers, which lie in legal rows. On the release placement that
# took the clock pins over 150 ps at typical from 139 to 60, but the latest
# register came 0.14 ns later on the placement estimate, so it is not the
# default.
set leaves 0
foreach inst [expr {$::env(CTS_LEAF_CENTRE) ? [$block getInsts] : {}}] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set x 0
  set y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    # the builder's dummy loads drive nothing
    if {[string match sg13g2_buf_* [[$load getMaster] getName]] && [[$load findITerm X] getNet] eq "NULL"} continue
    if {![string match sg13g2_*df* [[$load getMaster] getName]]} {
      set loads 0
      break
    }
    lassign [clock_centre $load] lx ly
    incr x $lx
    incr y $ly
    incr loads
  }
  if {$loads == 0} continue
  move_beside $inst [expr {$x / $loads}] [expr {$y / $loads}]
  incr leaves
}
utl::info FLW 955 "$leaves leaf buffers moved to the centre of their registers"

# ------------------------------------------------------------ trunk from the clock pins
# The tree builder leaves the wire from the pin to the tree's first buffer,
# at the centre of the sinks, unbuffered: 1.2 mm from the north pin, driven
# by the port alone (0.85 ns at slow). By default that first buffer moves
# beside the pin. With CTS_PIN_TRUNK=1 it stays, and a buffer beside the
# pin and repeaters every 400 um along the shortest path carry the clock
# there instead. That was not better on the release placement, so it is
# not the default.
set trunk_spacing [expr {400 * [$block getDbUnitsPerMicron]}]
set trunk_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set core [$block getCoreArea]
set repeaters 0
foreach port [expr {$::env(CTS_PIN_TRUNK) ? {clk pclk} : {}}] {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x0 [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y0 [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set x1 0
  set y1 0
  foreach iterm $loads {
    lassign [clock_centre [$iterm getInst]] x y
    incr x1 $x
    incr y1 $y
  }
  set x1 [expr {$x1 / [llength $loads]}]
  set y1 [expr {$y1 / [llength $loads]}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / double($trunk_spacing))))}]

  # The path runs across from the pin's edge first, then along it.
  set vertical [expr {$y0 >= [$core yMax] || $y0 <= [$core yMin]}]
  set driven $port_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$stage * $length / double($stages)}]
    if {$vertical} {
      set step [expr {min($along, abs($y1 - $y0))}]
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $step)}]
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $step}]
    } else {
      set step [expr {min($along, abs($x1 - $x0))}]
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $step}]
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $step)}]
    }
    set name clock_trunk_${port}_$stage
    set buffer [odb::dbInst_create $block $trunk_buffer $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driven
    [$buffer findITerm X] connect $net
    move_beside $buffer [expr {int($x)}] [expr {int($y)}]
    set driven $net
    incr repeaters
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
}

set moved 0
foreach port [expr {$::env(CTS_PIN_TRUNK) ? {} : {clk pclk}}] {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set first [$iterm getInst]
    if {![string match sg13g2_buf_* [[$first getMaster] getName]]} continue
    move_beside $first $x $y
    incr moved
  }
}
if {$::env(CTS_PIN_TRUNK)} {
  utl::info FLW 959 "$repeaters trunk buffers from the clock pins"
} else {
  utl::info FLW 959 "$moved tree root buffers moved beside the clock pins"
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

# ------------------------------------------------------------ spread leaves
# The ingress buffer groups spread over most of the die (the 145 registers of
# u_peer_ingress.g_buffer[0] over 2.1 x 1.0 mm in signoff-06), and the
# builder's leaves there drive registers up to 800 um apart: clock pin slews
# up to 883 ps at typical against 150. Each leaf net whose registers span
# more than 100 um (half perimeter) is cut at its widest gaps into groups
# within that span. The group nearest the leaf buffer stays on it, and each
# other group gets a leaf buffer of its own at its centre, driven from the
# same net as the first, so that every register keeps its depth in the
# tree. Where that net already drives eight cells, the Liberty fanout
# limit, the new buffer hangs below the leaf instead. A leaf buffer more
# than 100 um from its nearest group moves to it.
# The repair below legalizes them.
proc leaf_span {members} {
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc leaf_groups {members limit} {
  if {[llength $members] < 2 || [leaf_span $members] <= $limit} { return [list $members] }
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $members]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [leaf_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                 [leaf_groups [lrange $sorted $cut end] $limit]]
}

set leaf_limit [expr {100 * [$block getDbUnitsPerMicron]}]

# With CTS_SPREAD_SKIP_PCLK = 1 the nets of the APB clock's tree (every
# clock net reached from the pclk port through the tree's cells) are left
# as the builder made them. signoff-07's pclk skew (0.758 ns at slow, own
# clock check) grew from signoff-06's 0.586 ns when the cut was first
# applied to that tree too. A trial setting, off by default until a build
# shows its effect.
set spread_skipped [dict create]
if {[info exists ::env(CTS_SPREAD_SKIP_PCLK)] && $::env(CTS_SPREAD_SKIP_PCLK)} {
  set front [list [[$block findBTerm pclk] getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {[dict exists $spread_skipped [$net getName]]} continue
      dict set spread_skipped [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach out [[$iterm getInst] getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
          if {[[$out getNet] getSigType] eq "CLOCK"} { lappend next [$out getNet] }
        }
      }
    }
    set front $next
  }
  utl::info FLW 992 "spread leaves: [dict size $spread_skipped] nets of the pclk tree left out"
}
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set spread_nets 0
set spread_buffers 0
set spread_moved 0
set spread_below 0
set spread_mixed 0
set mixed_index 0
# A tile's leaves stay as the builder made them, since a tile is smaller
# than the spread that the cut was written for.
foreach net [expr {$::env(CTS_TILE_TREE) ? {} : [$block getNets]}] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[dict exists $spread_skipped [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set members {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {![string match sg13g2_*df* [[$load getMaster] getName]]} {
      # the builder's dummy loads drive nothing
      if {[[$load getMaster] getName] eq "sg13g2_inv_1" || [string match sg13g2_buf_* [[$load getMaster] getName]]} {
        set output [lindex [lmap out [$load getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0]
        if {$output ne "" && [$output getNet] eq "NULL"} continue
      }
      set leaf 0
      continue
    }
    lassign [clock_centre $load] x y
    lappend members [list $x $y $iterm]
  }
  if {[llength $members] == 0} continue

  lassign [clock_centre [$driver getInst]] dx dy
  set groups [leaf_groups $members $leaf_limit]
  # A net of the tree that drives buffers and also registers: the builder
  # left such nets with registers far from their driver (in signoff-07,
  # clknet_6_6__leaf_clk_regs drove u_stripe_bank0.write_en 1,240 um away,
  # 458.6 ps at typical, the worst clock pin slew). Its driver stays, and
  # each group of its registers more than 100 um from the driver gets a leaf
  # buffer of its own below the net, which keeps the net's fanout.
  if {!$leaf} {
    foreach group $groups {
      set cx [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
      if {abs($cx - $dx) + abs($cy - $dy) <= $leaf_limit} continue
      set name clock_spread_[$net getId]_mixed_[incr mixed_index]
      set buffer [odb::dbInst_create $block $leaf_master $name]
      set spread_net [odb::dbNet_create $block $name]
      $spread_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $spread_net
      foreach member $group {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $spread_net
      }
      move_beside $buffer $cx $cy
      incr spread_mixed
    }
    continue
  }
  set nearest 0
  set best ""
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set cx [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
      set near_x $cx
      set near_y $cy
    }
  }
  if {[llength $groups] == 1 && $best <= $leaf_limit} continue
  if {$best > $leaf_limit} {
    move_beside [$driver getInst] $near_x $near_y
    incr spread_moved
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  set parent_loads [llength [lmap iterm [$parent getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $nearest} continue
    set group [lindex $groups $index]
    set cx [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
    set name clock_spread_[$net getId]_$index
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set spread_net [odb::dbNet_create $block $name]
    $spread_net setSigType CLOCK
    if {$parent_loads < $max_fanout} {
      [$buffer findITerm A] connect $parent
      incr parent_loads
    } else {
      [$buffer findITerm A] connect $net
      incr spread_below
    }
    [$buffer findITerm X] connect $spread_net
    foreach member $group {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $spread_net
    }
    move_beside $buffer $cx $cy
    incr spread_buffers
  }
  incr spread_nets
}
global_connect
utl::info FLW 948 "$spread_nets spread leaf nets cut, $spread_buffers leaf buffers added ($spread_below below the leaf, where its parent had no room under the fanout limit), $spread_moved moved to their registers"
utl::info FLW 991 "$spread_mixed leaf buffers added below tree nets that drive buffers and far registers"

# ------------------------------------------------------------ delay trim and leaf balance
source [file join [file dirname [info script]] cts_balance.tcl]
if {$::env(CTS_TILE_TREE)} {
  source [file join [file dirname [info script]] cts_tile_balance.tcl]
  tile_balance::run
} else {
  if {$::env(CTS_DELAY_TRIM)} {
    source [file join [file dirname [info script]] cts_trim.tcl]
    clock_trim::run clk
  }
  foreach clock_name {clk pclk} {
    clock_balance::run $clock_name
  }
}

# ------------------------------------------------------------ macro clock advance
# Each SRAM's read data is captured by the flops beside its pins, through the
# X-bounding mux, so the SRAM is clocked one buffer stage ahead of them. Its
# own buffer stands at its clock pins and is entered at the ungated tree net
# whose arrival, with the buffer, comes nearest 0.3 ns before the mean
# arrival at the capture flops, and is then sized to that advance. The SRAM
# clock is never gated. The SRAMs join the tree after the leaf balance, so
# that their buffers do not load the nets it moves leaves between.
proc is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

set macro_advance 0.3
set macro_buffer sg13g2_buf_8
# buffer delay and wire delay per mm at slow, on the clock estimate
set buffer_delay 0.15
set wire_delay 0.25
set macro_names [expr {$::env(CTS_TILE_TREE) ? {} : [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 0}]]}]
set macro_taps {}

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

  if {[llength $flops] == 0} {
    utl::error FLW 951 "$name: no capture flop found behind its read data"
  }

  set pins {}
  foreach entry $::macro_clock_pins {
    if {[lindex $entry 0] eq $name} { lappend pins [$macro findITerm [lindex $entry 1]] }
  }
  set box [[lindex $pins 0] getBBox]
  set buffer_name "clock_advance_[$macro getId]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] $buffer_name]
  set net [odb::dbNet_create $block $buffer_name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  foreach pin $pins { $pin connect $net }
  lappend macro_taps [list $name $buffer [lindex $pins 0] $flops]
}

# Tap by arrival, within 0.6 mm where the tree has a net with room
clock_balance::update
foreach entry $macro_taps {
  lassign $entry name buffer pin flops
  set arrivals {}
  foreach flop $flops { lappend arrivals [clock_balance::arrival [$flop getName]/CLK] }
  set want [expr {[clock_balance::mean $arrivals] - $macro_advance - $buffer_delay}]
  lassign [clock_balance::centre $buffer] x y
  set best ""
  set taps {}
  for {set reach 0.6} {[llength $taps] == 0 && $reach < 4.0} {set reach [expr {$reach * 2}]} {
    set taps [clock_balance::reachable port:clk $x $y $reach]
  }
  foreach tap $taps {
    lassign $tap net tap_arrival distance
    set error [expr {abs($tap_arrival + $wire_delay * $distance - $want)}]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $net] }
  }
  if {$best eq ""} {
    utl::error FLW 949 "$name: no ungated clock net within reach"
  }
  [$buffer findITerm A] connect [lindex $best 1]
}

# Buffer size by the advance it gives, each size timed in turn
set macro_sizes {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set best_size [dict create]
foreach size $macro_sizes {
  foreach entry $macro_taps {
    [lindex $entry 1] swapMaster [[ord::get_db] findMaster $size]
  }
  clock_balance::update
  foreach entry $macro_taps {
    lassign $entry name buffer pin flops
    set arrivals {}
    foreach flop $flops { lappend arrivals [clock_balance::arrival [$flop getName]/CLK] }
    set pin_arrival [clock_balance::arrival [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    set error [expr {abs([clock_balance::mean $arrivals] - $pin_arrival - $macro_advance)}]
    if {![dict exists $best_size $name] || $error < [lindex [dict get $best_size $name] 1]} {
      dict set best_size $name [list $size $error]
    }
  }
}
foreach entry $macro_taps {
  lassign $entry name buffer
  $buffer swapMaster [[ord::get_db] findMaster [lindex [dict get $best_size $name] 0]]
}

clock_balance::update
foreach entry $macro_taps {
  lassign $entry name buffer pin flops
  set arrivals {}
  foreach flop $flops { lappend arrivals [clock_balance::arrival [$flop getName]/CLK] }
  set pin_arrival [clock_balance::arrival [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  utl::info FLW 952 [format "%s: clock pins by %s from %s at %.3f ns, %d capture flops at %.3f ns mean" \
    $name [[$buffer getMaster] getName] [[[$buffer findITerm A] getNet] getName] $pin_arrival [llength $flops] [clock_balance::mean $arrivals]]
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
# With CTS_TILE_TREE = 1 the tile balance has made the rule already for its
# global route (flow/cts_tile_balance.tcl).
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk \
    -width   {Metal2:Metal5 0.40 TopMetal1 3.28} \
    -spacing {Metal2:Metal5 0.42 TopMetal1 3.28}
}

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
