# ============================================================================
# clock_tree_report.tcl : clock insertion delay and skew at one corner
# ============================================================================

# Run by make check-clock, once a corner, with the database, constraints,
# corner, parasitics and clock names in CLOCK_* environment variables. It
# exits 1 on a miss and when the report cannot be made.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "CLOCK TREE FAIL $name is not set"
    exit 1
  }
  return $default
}

proc stop {message} {
  puts "CLOCK TREE FAIL $message"
  exit 1
}

set odb_file   [setting CLOCK_ODB ""]
set sdc_file   [setting CLOCK_SDC constraints/func.sdc]
set corner     [setting CLOCK_CORNER ""]
set clocks     [setting CLOCK_NAMES "clk pclk"]
set spef_file  [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]

# Limits of the specification, in ns
set insertion_limit 3.0
set skew_limit      0.6

# ------------------------------------------------------------ libraries of the corner
array set cell_corner {
  slow    slow_1p08V_125C
  typical typ_1p20V_25C
  fast    fast_1p32V_m40C
}
array set sram_corner {
  slow    slow_1p08V_125C
  typical typ_1p20V_25C
  fast    fast_1p32V_m55C
}
if {![info exists cell_corner($corner)]} {
  stop "corner $corner is not slow, typical or fast"
}
foreach file [list $odb_file $sdc_file] {
  if {![file isfile $file]} { stop "$file not found" }
}

read_db $odb_file
set block [ord::get_db_block]

# The standard cells from the flow platform's Liberty, as sign-off reads them
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib]
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_$sram_corner($corner).lib
  }
}
foreach library $libraries {
  if {![file isfile $library]} { stop "$library not found" }
  read_liberty $library
}

# ------------------------------------------------------------ constraints and parasitics
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  if {![file isfile $spef_file]} { stop "$spef_file not found" }
  read_spef $spef_file
  set parasitics "extracted ([file tail $spef_file])"
} elseif {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "global_route"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ------------------------------------------------------------ clock sinks
# Sinks are the clock pins of registers and macros. Clock gates are left
# out, because they sit at the root of their group and their own delay is
# part of the insertion delay of the registers behind them.
set sinks {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_register_clock]} continue
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sg13g2_*lgcp_* $cell]} continue
  lappend sinks $pin
}
if {[llength $sinks] == 0} {
  stop "no register or macro clock pin found"
}

# Latest rising arrival of each sink, by clock
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} { stop "clock $clock is not defined by $sdc_file" }
  set arrivals($clock) {}
}
foreach pin $sinks {
  set pin_clocks [get_property $pin clocks]
  if {[llength $pin_clocks] != 1} continue
  set clock [get_name [lindex $pin_clocks 0]]
  if {![info exists arrivals($clock)]} continue
  set latest ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL"} { set latest [expr {[$path arrival] * 1e9}] }
  }
  if {$latest eq ""} { stop "no clock arrival at [get_full_name $pin]" }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {[lsearch -exact $macro_masters $cell] >= 0 ? "macro" : "register"}]
  set net [get_full_name [get_nets -of_objects $pin]]
  lappend arrivals($clock) [list $latest $kind [get_full_name $pin] $net]
}

# ------------------------------------------------------------ table
puts "Clock tree at $corner corner, parasitics $parasitics, late arrivals"
puts [format "%-6s %6s %6s  %9s %9s  %9s %9s  %7s  %s" clock sinks macros \
  "reg min" "reg max" "macro min" "macro max" skew verdict]
set failures 0
foreach clock $clocks {
  set sorted [lsort -real -index 0 $arrivals($clock)]
  if {[llength $sorted] == 0} { stop "clock $clock reaches no register or macro" }

  # A port that drives several sinks directly has no tree to measure.
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set port_net [[[$block findBTerm $port] getNet] getName]
  set direct [llength [lsearch -all -exact -index 3 $sorted $port_net]]
  if {$direct > 1} { stop "clock $clock drives $direct sinks with no tree between" }

  foreach kind {register macro} {
    set low($kind) "-"
    set high($kind) "-"
    foreach entry $sorted {
      if {[lindex $entry 1] ne $kind} continue
      if {$low($kind) eq "-"} { set low($kind) [format %.3f [lindex $entry 0]] }
      set high($kind) [format %.3f [lindex $entry 0]]
    }
  }
  set earliest [lindex $sorted 0]
  set latest   [lindex $sorted end]
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  set macros [llength [lsearch -all -index 1 $sorted macro]]

  set verdict pass
  if {$skew > $skew_limit} { set verdict fail }
  if {$corner eq "slow" && $insertion > $insertion_limit} { set verdict fail }
  if {$verdict eq "fail"} { incr failures }
  puts [format "%-6s %6d %6d  %9s %9s  %9s %9s  %7.3f  %s" $clock [llength $sorted] $macros \
    $low(register) $high(register) $low(macro) $high(macro) $skew $verdict]
  puts [format "       earliest %.3f ns at %s" [lindex $earliest 0] [lindex $earliest 2]]
  puts [format "       latest   %.3f ns at %s" $insertion [lindex $latest 2]]
}

# ------------------------------------------------------------ verdict
if {$corner eq "slow"} {
  puts "Limits: insertion $insertion_limit ns, skew $skew_limit ns"
} else {
  puts "Limits: skew $skew_limit ns (insertion is judged at the slow corner)"
}
if {$failures > 0} {
  puts "CLOCK TREE FAIL"
  exit 1
}
puts "CLOCK TREE PASS"
