# ============================================================================
# readback_parasitics.tcl : hand-off netlist, SPEF and SDC in OpenSTA
# ============================================================================

set views  $::env(READBACK_VIEWS)
set corner $::env(READBACK_CORNER)

proc stop {message} {
  puts "READBACK FAIL parasitics $::corner $message"
  exit 1
}

# ------------------------------------------------------------ libraries of the corner
# The standard cells are read from the flow platform's Liberty (revision
# 0.1.3), which sign-off and the timing views read. The kit's own copy is a
# later revision about 2% slower, and the block was not signed off with it.
array set cell_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}
array set sram_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner($corner).lib
}
if {[catch {
  foreach library $libraries {
    read_liberty $library
    puts "Liberty $corner: $library"
  }

  # ------------------------------------------------------------ netlist, parasitics, constraints
  read_verilog $views/dce.v
  link_design dce
  read_spef $views/dce_$corner.spef
  read_sdc $views/sdc/dce_func.sdc
} message]} {
  stop "stopped: $message"
}

# ------------------------------------------------------------ analysis as in sign-off
set_operating_conditions -analysis_type on_chip_variation
set sta_crpr_enabled 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ------------------------------------------------------------ annotation
# Every driver of a net with a load must carry parasitics from the SPEF. The
# tree builder's dummy loads and other outputs that drive nothing have no
# net in the SPEF and are counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> listed]} {
  stop "no count of unannotated drivers read"
}
if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  stop "no count of partially unannotated drivers read"
}
set floating 0
set unannotated {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    incr floating
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0} {
    incr floating
  } else {
    lappend unannotated $name
  }
}
puts "Annotated $corner: [llength $unannotated] unannotated drivers with loads, $partial partially annotated, $floating driving nothing"

# ------------------------------------------------------------ worst setup and hold
# The worst slack is taken first, because it frees the path ends of an
# earlier search.
foreach {side check} {max setup min hold} {
  set slack [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    stop "no $check path found"
  }
  puts [format "Worst func %s %s: %.4f ns at %s from %s" $check $corner $slack \
    [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
}

# The clock pin's slew from the constraints' port driver, the slower edge.
# Both edges are read from the timing graph, because the slew_max property
# of a port gives the falling edge alone.
set clock_pin [sta::get_port_pin_error port clk]
set clock_vertex [lindex [$clock_pin vertices] 0]
set clock_slew [expr {max([$clock_vertex slew rise max], [$clock_vertex slew fall max]) * 1e9}]
puts "Clock input slew $corner: [format %.3f $clock_slew] ns at clk"

if {[llength $unannotated] > 0 || $partial > 0} {
  stop "[llength $unannotated] unannotated drivers with loads (first [lindex $unannotated 0]) and $partial partially annotated"
}
puts "READBACK PASS parasitics $corner"
