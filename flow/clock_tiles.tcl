# ============================================================================
# clock_tiles.tcl : clock tiles and the H-tree above them
# ============================================================================

# The core is halved seven times across its longer side, x first, into 16
# columns and 8 rows of tiles of 180 x 240 um. Every tile with sinks gets a
# tap at the end of an H-tree from the core's centre (specification section
# 12.1), and the scan chains are ordered by the same tiles. Buffers stand at
# the root, the next two levels, the fourth and the taps. A buffer at every
# level made the taps 1.5 ns deep at slow, and one at the root driving the
# first two levels' wires (3.4 mm) gave a 0.27 ns slew.
namespace eval clock_tiles {
  variable columns 16
  variable rows    8
  variable levels  7
  # levels that carry a buffer; the others are wire junctions
  variable buffered {0 1 2 4}
}

proc clock_tiles::core {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc clock_tiles::index {x y} {
  variable columns
  variable rows
  lassign [core] x0 y0 x1 y1
  set column [expr {min($columns - 1, max(0, int(($x - $x0) * $columns / double($x1 - $x0))))}]
  set row    [expr {min($rows - 1, max(0, int(($y - $y0) * $rows / double($y1 - $y0))))}]
  return [expr {$row * $columns + $column}]
}

# A flop keeps the tile that the scan chains were ordered by
# (clock_tile, flow/scan_restitch.tcl), since legalization moves flops up to
# 21 um after it and the chains' delay cells stand only between groups.
proc clock_tiles::of_inst {inst} {
  set property [odb::dbIntProperty_find $inst clock_tile]
  if {$property ne "NULL" && $property ne ""} { return [$property getValue] }
  set box [$inst getBBox]
  return [index [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tile centre in database units
proc clock_tiles::centre {tile} {
  variable columns
  variable rows
  lassign [core] x0 y0 x1 y1
  set column [expr {$tile % $columns}]
  set row    [expr {$tile / $columns}]
  return [list [expr {int($x0 + ($column + 0.5) * ($x1 - $x0) / double($columns))}] \
               [expr {int($y0 + ($row + 0.5) * ($y1 - $y0) / double($rows))}]]
}

# Nodes of the H-tree, root first: {level x y tiles} with the tiles below
# each node. A node's children lie on either side of it across the longer
# side of its region, at the centres of the two halves.
proc clock_tiles::nodes {} {
  variable columns
  variable rows
  variable levels
  lassign [core] x0 y0 x1 y1
  set result {}
  set pending [list [list 0 0 $columns 0 $rows]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] level c0 c1 r0 r1
    set pending [lrange $pending 1 end]
    set x [expr {int($x0 + ($c0 + $c1) / 2.0 * ($x1 - $x0) / $columns)}]
    set y [expr {int($y0 + ($r0 + $r1) / 2.0 * ($y1 - $y0) / $rows)}]
    set tiles {}
    for {set r $r0} {$r < $r1} {incr r} {
      for {set c $c0} {$c < $c1} {incr c} { lappend tiles [expr {$r * $columns + $c}] }
    }
    lappend result [list $level $x $y $tiles]
    if {$level == $levels} continue
    set width  [expr {($c1 - $c0) * ($x1 - $x0) / double($columns)}]
    set height [expr {($r1 - $r0) * ($y1 - $y0) / double($rows)}]
    if {$width >= $height} {
      set half [expr {($c0 + $c1) / 2}]
      lappend pending [list [expr {$level + 1}] $c0 $half $r0 $r1] [list [expr {$level + 1}] $half $c1 $r0 $r1]
    } else {
      set half [expr {($r0 + $r1) / 2}]
      lappend pending [list [expr {$level + 1}] $c0 $c1 $r0 $half] [list [expr {$level + 1}] $c0 $c1 $half $r1]
    }
  }
  return $result
}
