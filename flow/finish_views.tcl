# ============================================================================
# finish_views.tcl : abstract, timing views and parasitics for hand-off
# ============================================================================

set out $::env(VIEW_OUT)
read_db $::env(VIEW_ODB)

# ------------------------------------------------------------ abstract
if {$::env(VIEW_STEP) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/dce.lef
  exit
}

# ------------------------------------------------------------ netlists
# Physical cells are the masters without a signal pin (fill, decap, tap).
# The logical netlist leaves them out, and the physical one keeps them with
# every supply connection for the chip's LVS.
if {$::env(VIEW_STEP) eq "netlist"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [llength [lmap pin [$master getMTerms] { expr {[$pin getSigType] in {POWER GROUND} ? [continue] : 1} }]]
      if {$signals == 0} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $out/dce.v
  write_verilog -include_pwr_gnd $out/dce_physical.v
  exit
}

# ------------------------------------------------------------ libraries by corner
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
proc read_libraries {corner args} {
  read_liberty {*}$args $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$::cell_corner($corner).lib
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty {*}$args $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$::sram_corner($corner).lib
  }
}

# ------------------------------------------------------------ constraints of one mode
# Written as the tool holds them after reading the mode's own files on the
# final database, with the hand-off parasitics of all three corners, so that
# each port budget counts from the register nearest the mean clock arrival
# at every corner. Sign-off picks that register at each corner alone.
if {$::env(VIEW_STEP) eq "sdc"} {
  define_corners slow typ fast
  foreach corner {slow typ fast} {
    read_libraries $corner -corner $corner
  }
  foreach corner {slow typ fast} {
    read_spef -corner $corner $out/dce_$corner.spef
  }
  set ::clock_tree_built 1
  source $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  set written $out/sdc/dce_$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $written

  # The supply ports are in the database but not in the netlist views.
  set stream [open $written]
  set lines [split [read $stream] "\n"]
  close $stream
  set stream [open $written w]
  puts -nonewline $stream [join [lsearch -all -inline -not -regexp $lines {get_ports \{(VDD|VSS)\}}] "\n"]
  close $stream
  exit
}

set corner $::env(VIEW_CORNER)
read_libraries $corner

# ------------------------------------------------------------ parasitics
# The kit's extraction rules hold one process corner. Sign-off times slow
# and fast with every capacitance 12% up and down and the resistance as
# extracted (its SPEF differs only in C_UNIT), so the views do the same.
array set capacitance_scale {
  slow 1.12
  typ  1.00
  fast 0.88
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale($corner) -gndc_factor $capacitance_scale($corner)
write_spef $out/dce_$corner.spef
read_spef $out/dce_$corner.spef

# ------------------------------------------------------------ timing model
# The view must not carry the port driver of the block's own constraints,
# because write_timing_model would count that cell into every arc. The
# integrator's drivers apply at the top.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dce_$corner $out/dce_$corner.lib
