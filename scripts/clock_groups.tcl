# ============================================================================
# clock_groups.tcl : clock arrival of each register and macro clock pin,
#                    with the clock gate above it and its place
# ============================================================================

# A reading aid for the clock tree, not a check: it writes one line per
# register or macro clock pin (clock, late rising arrival in ns, pin, the
# nearest clock gate upstream or "ungated", number of cells up to the port,
# those cells, and the sink's x and y in um) to OUT, and the place of every
# clock gate to OUT.gates. It reads the slow corner's libraries. Run with
#   CLOCK_ODB=<final.odb> CLOCK_SDC=constraints/func.sdc \
#   CLOCK_SPEF=<slow spef> OUT=<file> openroad -exit -no_init scripts/clock_groups.tcl
# It stops with an error when an input is missing or a clock pin has no
# arrival, so a short table never stands for a complete one.

foreach name {CLOCK_ODB CLOCK_SDC CLOCK_SPEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach name {CLOCK_ODB CLOCK_SDC CLOCK_SPEF} {
  if {![file isfile $::env($name)]} { error "$::env($name) not found" }
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set lib_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $lib_root/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $masters [$master getName]] < 0} {
    lappend masters [$master getName]
    read_liberty $lib_root/sg13g2_sram/lib/[$master getName]_slow_1p08V_125C.lib
  }
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# The cells from a sink's net back to the port: each net's driver, entered
# through its clock input (a buffer's only clock input, a gate's CLK).
proc upstream {iterm} {
  set chain {}
  set net [$iterm getNet]
  for {set i 0} {$i < 60 && $net ne "NULL"} {incr i} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend chain "[$inst getName]:[[$inst getMaster] getName]"
    set next NULL
    foreach it [$inst getITerms] {
      if {[$it isInputSignal] && [$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK"} {
        set next [$it getNet]
        break
      }
    }
    set net $next
  }
  return $chain
}

set gates [open $::env(OUT).gates w]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  puts $gates [format "%s\t%.0f\t%.0f" [$inst getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
close $gates

set out [open $::env(OUT) w]
set count 0
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_register_clock]} continue
  if {[string match sg13g2_*lgcp_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set latest ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL"} { set latest [expr {[$path arrival] * 1e9}] }
  }
  if {$latest eq ""} { error "no clock arrival at [get_full_name $pin]" }
  set iterm [sta::sta_to_db_pin $pin]
  set chain [upstream $iterm]
  set gate ungated
  foreach cell $chain {
    if {[string match *lgcp* $cell]} { set gate [lindex [split $cell :] 0]; break }
  }
  set box [[$iterm getInst] getBBox]
  puts $out [format "%s\t%.3f\t%s\t%s\t%d\t%s\t%.0f\t%.0f" [get_name [lindex $clocks 0]] $latest \
    [get_full_name $pin] $gate [llength $chain] [join $chain " "] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  incr count
}
close $out
if {$count == 0} { error "no register or macro clock pin found" }
puts "clock_groups: $count clock pins written to $::env(OUT)"
