# ============================================================================
# eco_shift_hold.tcl : shift hold misses on the ECO's extraction
# ============================================================================

# The ECO times the flow's constraints, which hold test_mode and test_se at
# 0, so the paths that exist only in shift get no hold repair there: the
# SRAM bypass muxes, the scan links and the APB crossings. signoff-13 failed
# hold in shift at fast on a bypass path (-0.049 ns) that the tree stage's
# shift repair had left with margin. This session times the shift
# constraints alone on the round's extraction and lists, for each endpoint
# under ECO_SHIFT_HOLD_MARGIN, a pin that only shift uses: the bypass input of the
# test-mode mux on the path, or the endpoint itself when it is a scan input
# or a synchronizer's first stage. The repair session puts delay cells on
# those pins (flow/finish_eco.tcl). Endpoints without such a pin are listed
# in the log and left alone.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_pre_eco.odb
source [file join [file dirname [info script]] finish_names.tcl]
source [file join [file dirname [info script]] eco_constraints.tcl]
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_eco_$corner.spef
}
# port budgets again, on the extracted tree
eco_source_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set margin $::env(ECO_SHIFT_HOLD_MARGIN)
report_worst_slack -min -digits 3

# ------------------------------------------------------------ test-mode muxes
set bypass_muxes [dict create]
set pending [list [[$block findBTerm test_mode] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    } elseif {[string match sg13g2_mux2_* $cell] && [[$iterm getMTerm] getName] eq "S"
              && [$inst getName] ne "u_apb_bridge.u_clock_mux.u_cell"} {
      dict set bypass_muxes [$inst getName] 1
    }
  }
}

utl::info FLW 946 "ECO shift: [dict size $bypass_muxes] test-mode muxes"

# ------------------------------------------------------------ pins to delay
set listed [dict create]
set unrepaired 0
foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                    -endpoint_path_count 1] {
  set slack [get_property $path_end slack]
  set endpoint [sta::sta_to_db_pin [get_property $path_end endpoint]]
  if {$endpoint eq "NULL" || $endpoint eq ""} continue
  set chosen ""
  foreach point [get_property $path_end points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isInputSignal]} continue
    if {[dict exists $bypass_muxes [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] ne "S"} {
      set chosen $iterm
    }
  }
  set end_inst [[$endpoint getInst] getName]
  set end_term [[$endpoint getMTerm] getName]
  if {$chosen eq "" && ($end_term eq "SCD" || ($end_term eq "D" && [string match *_sync.stage_first* $end_inst]))} {
    set chosen $endpoint
  }
  if {$chosen eq ""} {
    utl::warn FLW 941 [format "ECO shift: no shift-only pin on the path to %s/%s (hold %.3f ns), left alone" \
      $end_inst [[$endpoint getMTerm] getName] $slack]
    incr unrepaired
    continue
  }
  set key "[[$chosen getInst] getName] [[$chosen getMTerm] getName]"
  if {![dict exists $listed $key] || [dict get $listed $key] > $slack} {
    dict set listed $key $slack
  }
}

# At most ECO_SHIFT_PIN_LIMIT pins, worst first, so that a systematic miss
# (such as a tree that no longer matches) cannot flood the round with cells
set limit $::env(ECO_SHIFT_PIN_LIMIT)
set ordered [lsort -real -index 1 [lmap {key slack} $listed {list $key $slack}]]
if {[llength $ordered] > $limit} {
  utl::warn FLW 945 "ECO shift: [llength $ordered] pins under $margin ns, the worst $limit get delay cells"
  set ordered [lrange $ordered 0 [expr {$limit - 1}]]
}
set channel [open $::env(RESULTS_DIR)/5_4_eco$::env(ECO_ROUND)_shift_pins.txt w]
foreach entry $ordered {
  puts $channel [format "%s %.4f" [lindex $entry 0] [lindex $entry 1]]
}
close $channel
utl::info FLW 942 "ECO shift: [llength $ordered] pins for delay cells, $unrepaired endpoints under $margin ns left alone"
