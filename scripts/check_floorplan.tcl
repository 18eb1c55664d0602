# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ============================================================================

# Usage: openroad -exit scripts/check_floorplan.tcl, with CHECK_ODB (default
# build/flow/base/placed.odb) and CHECK_CONFIG (default flow/config.mk).
# Prints one line per failed rule and CHECK PASS or CHECK FAIL, and exits 1
# on a failure.

set odb_file    [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/base/placed.odb"}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
read_db $odb_file

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# ------------------------------------------------------------ outline and utilization
# Cells added by placement repair are buffers, so utilization at the start of
# placement counts every other cell. The target is 53% within one point.
set macros     {}
set macro_area 0.0
set cell_area  0.0
set all_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set all_area [expr {$all_area + $area}]
    if {![string match sg13g2_buf_* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
set placed_utilization [expr {100.0 * ($macro_area + $all_area) / $core_area}]
set aspect      [expr {double([$core dx]) / [$core dy]}]
puts [format "outline: core %.1f x %.1f um (%.3f), macros %.0f um2, cells %.0f um2" \
  [um [$core dx]] [um [$core dy]] $aspect $macro_area $cell_area]
puts [format "utilization: %.1f%% at the start of placement, %.1f%% placed" $utilization $placed_utilization]
if {abs($aspect - 1.5) > 0.01} {
  fail "core aspect [format %.3f $aspect] is not 3:2"
}
if {abs($utilization - 53.0) > 1.0} {
  fail "utilization [format %.1f $utilization]% is not 53% within one point"
}
if {[llength $macros] != 14} {
  fail "[llength $macros] macros, expected 14"
}

# ------------------------------------------------------------ macros
# Unrotated (R0 or MX), placed, inside the core, at least 40 um apart, and
# with the pin edge (the master's south edge) facing cell rows: the 40 um in
# front of the pins lie inside the core and over no other macro.
set halo [expr {round(20.0 * $dbu)}]
set gap  [expr {round(40.0 * $dbu)}]
foreach inst $macros {
  set name   [$inst getName]
  set orient [$inst getOrient]
  set box    [$inst getBBox]
  if {$orient ni {R0 MX}} {
    fail "macro $name is $orient, not R0 or MX"
    continue
  }
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {$orient eq "R0"} {
    set front [list [$box xMin] [expr {[$box yMin] - $gap}] [$box xMax] [$box yMin]]
  } else {
    set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $gap}]]
  }
  lassign $front fx0 fy0 fx1 fy1
  if {$fy0 < [$core yMin] || $fy1 > [$core yMax]} {
    fail "macro $name faces its pins to the core edge"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox xMin] < $fx1 && [$obox xMax] > $fx0 && [$obox yMin] < $fy1 && [$obox yMax] > $fy0} {
      fail "macro $name faces its pins to macro [$other getName]"
    }
    if {[$obox xMin] < [$box xMax] + $gap && [$obox xMax] > [$box xMin] - $gap && \
        [$obox yMin] < [$box yMax] + $gap && [$obox yMax] > [$box yMin] - $gap} {
      if {!([$obox xMin] >= [$box xMax] + $gap - 1 || [$obox xMax] <= [$box xMin] - $gap + 1 || \
            [$obox yMin] >= [$box yMax] + $gap - 1 || [$obox yMax] <= [$box yMin] - $gap + 1)} {
        fail "macros $name and [$other getName] are less than 40 um apart"
      }
    }
  }
}

# Keep-out: no row and no cell within the 20 um halo of a macro.
set halo_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
set rows_in_halo 0
foreach row [$block getRows] {
  set rbox [$row getBBox]
  foreach hbox $halo_boxes {
    lassign $hbox hx0 hy0 hx1 hy1
    if {[$rbox xMin] < $hx1 && [$rbox xMax] > $hx0 && [$rbox yMin] < $hy1 && [$rbox yMax] > $hy0} {
      incr rows_in_halo
    }
  }
}
if {$rows_in_halo > 0} {
  fail "$rows_in_halo rows reach into macro halos"
}
set cells_in_halo 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  foreach hbox $halo_boxes {
    lassign $hbox hx0 hy0 hx1 hy1
    if {[$box xMin] < $hx1 && [$box xMax] > $hx0 && [$box yMin] < $hy1 && [$box yMax] > $hy0} {
      incr cells_in_halo
    }
  }
}
if {$cells_in_halo > 0} {
  fail "$cells_in_halo cells lie in macro halos"
}

# ------------------------------------------------------------ pins
# Signal pins by interface and edge, on Metal2 to TopMetal1. Source and
# request pins lie under the reorder-queue column, peer pins under the stripe
# columns, and clk within 1% of the width from the centre of the north edge.
set edges {
  src_ south  peer_ south  spw_ south  sreq_ south  rreq_ south
  host_ north  clk north  rst_n north
  apb_ east  pclk east  presetn east  stat_ east  test_ east  bist_mode east
  scan_in east  scan_out east
}
set signal_layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}

set reorder_x0 [$die xMax]
set reorder_x1 0
set stripe_x0  [$die xMax]
set stripe_x1  0
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
  set box [$inst getBBox]
  if {[regexp -nocase reorder [$inst getName]]} {
    set reorder_x0 [expr {min($reorder_x0, [$box xMin])}]
    set reorder_x1 [expr {max($reorder_x1, [$box xMax])}]
  } else {
    set stripe_x0 [expr {min($stripe_x0, [$box xMin])}]
    set stripe_x1 [expr {max($stripe_x1, [$box xMax])}]
  }
}

set supply_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [list $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    continue
  }
  set edge ""
  foreach {prefix side} $edges {
    if {[string match ${prefix}* $name]} {
      set edge $side
      break
    }
  }
  if {$edge eq ""} {
    fail "pin $name belongs to no interface"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "pin $name is not placed"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers} {
        fail "pin $name on $layer"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set on_edge [dict create \
        south [expr {[$box yMin] == [$die yMin]}] \
        north [expr {[$box yMax] == [$die yMax]}] \
        east  [expr {[$box xMax] == [$die xMax]}]]
      if {![dict get $on_edge $edge]} {
        fail "pin $name is not on the $edge edge"
      }
      if {[regexp {^(src_|sreq_|rreq_)} $name] && ($x < $reorder_x0 || $x > $reorder_x1)} {
        fail "pin $name is not under the reorder-queue column"
      }
      if {[regexp {^peer_} $name] && ($x < $stripe_x0 || $x > $stripe_x1)} {
        fail "pin $name is not under the stripe columns"
      }
      if {$name eq "clk" && abs($x - [$die xMax] / 2) > [$die dx] / 100} {
        fail "clk is [format %.1f [um [expr {$x - [$die xMax] / 2}]]] um from the centre of the north edge"
      }
    }
  }
}

# ------------------------------------------------------------ supply taps
# Exactly ten TopMetal2 pins, 30 um wide: north VDD at 1/6, 1/2, 5/6 and VSS
# at 1/3, 2/3 of the width, south the other way round.
set expected {
  north 1 VDD  north 2 VSS  north 3 VDD  north 4 VSS  north 5 VDD
  south 1 VSS  south 2 VDD  south 3 VSS  south 4 VDD  south 5 VSS
}
if {[llength $supply_pins] != 10} {
  fail "[llength $supply_pins] supply pins, expected 10"
}
foreach {edge sixth net} $expected {
  set centre [expr {[$die xMin] + [$die dx] * $sixth / 6.0}]
  set found 0
  foreach pin $supply_pins {
    lassign $pin name layer x0 y0 x1 y1
    set at_edge [expr {$edge eq "north" ? $y1 == [$die yMax] : $y0 == [$die yMin]}]
    if {$name eq $net && $layer eq "TopMetal2" && $at_edge && abs(($x0 + $x1) / 2.0 - $centre) <= $dbu \
        && abs([um [expr {$x1 - $x0}]] - 30.0) < 0.01} {
      set found 1
    }
  }
  if {!$found} {
    fail "no $net tap on TopMetal2 at $sixth/6 of the $edge edge"
  }
}

# Special wiring, TopMetal2 included, carries supply only.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    fail "signal net [$net getName] has special wiring"
    break
  }
}

# ------------------------------------------------------------ TopMetal2 wide lines
# The kit's recommended rule TM2.bR: a TopMetal2 line beside one wider than
# 5 um keeps 5 um of space where the two run in parallel for more than
# 50 um. The grid's TopMetal2 is drawn as rectangles (straps and taps), so
# each pair of rectangles on TopMetal2 is measured; rectangles that touch or
# overlap are one line and are not measured against each other.
set top2_boxes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      lappend top2_boxes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[llength $top2_boxes] == 0} {
  fail "no TopMetal2 special wiring to measure"
}
set wide_limit  [expr {round(5.0 * $dbu)}]
set space_limit [expr {round(5.0 * $dbu)}]
set run_limit   [expr {round(50.0 * $dbu)}]
set close_pairs 0
set count [llength $top2_boxes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $top2_boxes $i] net_a ax0 ay0 ax1 ay1
  set wide_a [expr {min($ax1 - $ax0, $ay1 - $ay0) > $wide_limit}]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $top2_boxes $j] net_b bx0 by0 bx1 by1
    if {!$wide_a && min($bx1 - $bx0, $by1 - $by0) <= $wide_limit} continue
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set close 0
    if {$run_x > $run_limit && $gap_y > 0 && $gap_y < $space_limit} { set close 1; set gap $gap_y; set run $run_x }
    if {$run_y > $run_limit && $gap_x > 0 && $gap_x < $space_limit} { set close 1; set gap $gap_x; set run $run_y }
    if {$close} {
      incr close_pairs
      if {$close_pairs <= 5} {
        puts "  TopMetal2 $net_a at y [format %.2f [um $ay0]] and $net_b at y [format %.2f [um $by0]]:\
          [format %.2f [um $gap]] um apart over [format %.1f [um $run]] um"
      }
    }
  }
}
if {$close_pairs > 0} {
  fail "TopMetal2: $close_pairs pairs of lines closer than 5 um beside a line wider than 5 um over more than 50 um (TM2.bR)"
}

# ------------------------------------------------------------ routing settings
set settings [open $config_file]
set text [read $settings]
close $settings
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> top_layer] || $top_layer ne "TopMetal1"} {
  fail "MAX_ROUTING_LAYER is not TopMetal1 in $config_file"
}
if {![regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $text -> bottom_layer] || \
    $bottom_layer ni {Metal1 Metal2}} {
  fail "MIN_ROUTING_LAYER is not Metal1 or Metal2 in $config_file"
}

# ------------------------------------------------------------ scan chains
# Traced from each scan_in[i] through SCD and Q, across the buffers and delay
# cells that repair may add, to scan_out[i]. Every scan flop is on exactly one
# chain, the eight lengths differ by at most one, and no chain ends on a
# synchronizer's first stage.
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[loads_through_buffers [$out getNet]]
        }
      }
    } else {
      lappend loads [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list bterm $bterm]
  }
  return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing"
    continue
  }
  set net    [$port getNet]
  set length 0
  set last   ""
  set ended  0
  while {$length <= $scan_flops} {
    set next ""
    foreach item [loads_through_buffers $net] {
      lassign $item kind load
      if {$kind eq "bterm"} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        set next [$load getInst]
      }
    }
    if {$ended || $next eq ""} break
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\] (traced $length flops)"
  }
  if {$last ne "" && [string match *stage_first* [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr chained $length
}
puts "scan: $scan_flops scan flops, chains of $lengths"
if {[llength $lengths] == 8} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    fail "chain lengths differ by $spread"
  }
}
if {$chained != $scan_flops} {
  fail "$chained flops on chains, but $scan_flops scan flops placed"
}
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  fail "$plain flops are not scan flops"
}

# ------------------------------------------------------------ verdict
if {$failures > 0} {
  puts "CHECK FAIL ($failures)"
  exit 1
}
puts "CHECK PASS"
