# ============================================================================
# finish_eco.tcl : last repairs on the routed database
# ============================================================================

# Run by make eco through the ORFS run target, on the routed database with
# both corners loaded, before the final report. Parasitics are extracted,
# the fixes are placed between the routed cells, and only the changed nets
# are routed again. Extraction rewrites every wire as one path, which the
# router then misreads (DRT-1010 on 97 nets in the first trial), so it runs
# in a session of its own (ECO_STEP extract) and the repair session
# (ECO_STEP repair) reads its parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
# ECO_STEP route starts again from the legalized checkpoint of a repair
# session that stopped in the router.
if {$::env(ECO_STEP) eq "route"} {
  load_design 5_4_eco_placed.odb 5_route.sdc
} else {
  load_design 5_4_pre_eco.odb 5_route.sdc
}
set results $::env(RESULTS_DIR)

# A net named like a cell (the clock tree's and the test trees' buffers
# drive nets of their own names) loses its inner nodes when its SPEF is read
# back: OpenSTA takes NAME:N for pin N of the cell (STA-1652, 1,001 warnings
# in signoff-12's third round), and those wires then time without their
# delay. The names are parted here as at the end of the flow.
source [file join [file dirname [info script]] finish_names.tcl]
source [file join [file dirname [info script]] antenna_threads.tcl]
source [file join [file dirname [info script]] eco_constraints.tcl]
source [file join [file dirname [info script]] eco_port_nets.tcl]

# The project's constraints are read again on the built tree, as after the
# clock tree stage, so that a constraint changed since the route (such as
# the two-cycle BIST compare path) holds here and in the SDC written for
# the final report.
set ::clock_tree_built 1
eco_source_constraints $::env(BACKEND_SDC)
set block   [ord::get_db_block]

# ------------------------------------------------------------ parasitics
# Extracted as sign-off extracts them: the kit's rules and via resistances,
# and the typical capacitance scaled by 1.12 at the slow corner and by 0.88
# at the fast one.
proc eco_extract {name} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  if {![info exists ::eco_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::eco_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  set typical $::env(RESULTS_DIR)/$name.spef
  write_spef $typical
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $::env(RESULTS_DIR)/${name}_$corner.spef
    exec sed "s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $typical > $scaled
    read_spef -corner $corner $scaled
  }
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
}

if {$::env(ECO_STEP) eq "extract"} {
  set_propagated_clock [all_clocks]
  eco_extract 5_route_eco
  exit
}
if {$::env(ECO_STEP) ne "route"} {

  foreach corner {slow fast} {
    read_spef -corner $corner $results/5_route_eco_$corner.spef
  }
  set_propagated_clock [all_clocks]

  # The port budgets count from the mean clock arrival, which the
  # constraints took before the parasitics were read. On signoff-14's final
  # database that view read hold on host_data[71] at fast +0.074 ns, and
  # the budgets set again on the extracted tree -0.017 ns (sign-off
  # -0.014 ns), so they are set again here.
  eco_source_constraints $::env(BACKEND_SDC)
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3

  # A clean routed database is passed on unchanged, since every edit costs
  # another detailed route. With ECO_ADVANCE_MARGIN or ECO_SETUP_MARGIN
  # set, a setup slack under the larger margin is not clean, so that the
  # SRAM clock advance buffers and the sizing below can work to it, and a
  # hold slack under ECO_HOLD_MARGIN is not clean either.
  set clean_setup 0.0
  foreach margin {ECO_ADVANCE_MARGIN ECO_SETUP_MARGIN} {
    if {[info exists ::env($margin)] && $::env($margin) ne "" && $::env($margin) > $clean_setup} {
      set clean_setup $::env($margin)
    }
  }
  # Shift hold misses from this round's shift session (flow/eco_shift_hold.tcl)
  set shift_pins {}
  set channel [open $results/5_4_eco$::env(ECO_ROUND)_shift_pins.txt r]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} { lappend shift_pins $line }
  }
  close $channel

  if {[worst_slack -max] >= $clean_setup && [worst_slack -min] >= $::env(ECO_HOLD_MARGIN)
      && [llength $shift_pins] == 0} {
    utl::info FLW 962 "ECO: no setup or hold miss on extracted parasitics, no edit"
    orfs_write_db $results/5_route.odb
    orfs_write_sdc $results/5_route.sdc
    exit
  }

  remove_fillers

  # ------------------------------------------------------------ snapshot
  # Each cell's master and place, and each net's pins, before the edits, so
  # that only new and resized cells move and only changed nets lose their
  # wires.
  proc eco_cell_key {inst} {
    set box [$inst getBBox]
    return "[[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]"
  }
  proc eco_net_key {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
  }
  set ::eco_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_cells [$inst getName] [eco_cell_key $inst]
  }
  set ::eco_nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::eco_nets [$net getName] [eco_net_key $net]
  }

  # The layers and the trunk rule of the global-route stage. Without them,
  # in the trial on signoff-01's database (signoff-02), rerouted clock nets
  # left the clock layers and sign-off found 23 of them open and about 2,700
  # spacing errors.
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental

  # ------------------------------------------------------------ slew, load, setup and hold
  # The output pin that drives each slew or load violator, from the report
  proc eco_violating_drivers {pass} {
    set block [ord::get_db_block]
    set log   $::env(LOG_DIR)/5_4_eco$::env(ECO_ROUND)_electrical.log
    tee -file $log {report_check_types -max_slew -max_capacitance -violators}
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    set drivers [dict create]
    foreach line $lines {
      if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
      set cut  [string last / $name]
      set inst NULL
      foreach candidate [list [string range $name 0 [expr {$cut - 1}]] [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} break
      }
      if {$inst eq "NULL"} { utl::error FLW 970 "ECO: no instance for the violator $name" }
      set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      dict set drivers [[$driver getInst] getName] $driver
    }
    return $drivers
  }

  # Drivers over the slew or load limit take the next larger drive of their
  # own function, a few passes over the violators
  proc eco_upsize_drivers {} {
    for {set pass 1} {$pass <= 4} {incr pass} {
      set drivers [eco_violating_drivers $pass]
      set swapped 0
      dict for {name driver} $drivers {
        set inst [$driver getInst]
        if {[$inst isDoNotTouch]} continue
        if {![regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> base size]} continue
        foreach larger {2 4 8 16} {
          if {$larger <= $size} continue
          set master [[ord::get_db] findMaster $base$larger]
          if {$master eq "NULL"} continue
          if {[$inst swapMaster $master]} { incr swapped }
          break
        }
      }
      utl::info FLW 971 "ECO: electrical pass $pass, [dict size $drivers] drivers of violators, $swapped resized"
      if {$swapped == 0} break
    }
  }

  # A driver still over the limit at its largest drive (xnor2_1, a22oi_1,
  # the hold delay cells, SRAM outputs) hands its loads to an
  # sg13g2_buf_8 placed at its output pin, which then drives the long wire.
  # Only that output is buffered: in a trial on signoff-05's layout,
  # buffering every output of such a cell at its origin put 128 buffers on
  # SRAM read data at the macro corners.
  proc eco_buffer_drivers {drivers kind} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set added 0
    dict for {name driver} $drivers {
      set inst [$driver getInst]
      set net  [$driver getNet]
      if {[$inst isDoNotTouch] || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} continue
      if {[[$inst getMaster] getName] eq "sg13g2_buf_16"} continue
      set box [$driver getBBox]
      # A bus pin's brackets would stand unescaped in the cell's name, which
      # the written netlist and SPEF then spell apart (signoff-14)
      set tag eco$::env(ECO_ROUND)_${kind}_[$inst getId]_[string map {[ _ ] _} [[$driver getMTerm] getName]]
      if {[$block findInst $tag] ne "NULL"} continue
      set buffer [odb::dbInst_create $block $master $tag]
      set load_net [odb::dbNet_create $block $tag]
      # A held clock gate among the loads (its enable) is released for the
      # move and held again: the tree's nets are not touched.
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        if {$held} { $load setDoNotTouch 0 }
        $iterm disconnect
        $iterm connect $load_net
        if {$held} { $load setDoNotTouch 1 }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $load_net
      $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $buffer setPlacementStatus PLACED
      incr added
    }
    global_connect
    return $added
  }

  # A cell at its largest drive on a path that misses setup at the slow
  # corner, whose output slew is over 0.35 ns, is a stage that sizing cannot
  # mend and the setup repair of this stage does not buffer. In signoff-07
  # the worst path (u_table.head[0] to u_table.check_hit, -0.253 ns) ran
  # through an sg13g2_nand4_1 driving 61.8 fF with a slew of 1.129 ns and a
  # delay of 1.023 ns, and two sg13g2_nand3_1 with 0.40 and 0.48 ns. Such a
  # driver hands its loads to an sg13g2_buf_8 at its output pin, as above.
  # The paths are read from the text report, whose lines are checked: a
  # miss without a single parsed stage stops the ECO.
  proc eco_setup_drivers {} {
    set block [ord::get_db_block]
    set log   $::env(LOG_DIR)/5_4_eco$::env(ECO_ROUND)_setup_paths.log
    if {[worst_slack -max] >= 0.0} { return [dict create] }
    tee -quiet -file $log {report_checks -path_delay max -corner slow -group_path_count 500 \
      -endpoint_path_count 1 -slack_max 0.0 -fields {fanout cap slew} -format full -digits 4}
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    set drivers [dict create]
    set stages 0
    foreach line $lines {
      if {![regexp {^\s*\d+\s+[0-9.]+\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)\s*$} $line -> slew iname pin cell]} continue
      incr stages
      if {$slew <= 0.35} continue
      if {![regexp {^(.*_)([0-9]+)$} $cell -> base size]} continue
      set larger 0
      foreach candidate {2 4 8 16} {
        if {$candidate > $size && [[ord::get_db] findMaster $base$candidate] ne "NULL"} { set larger 1 }
      }
      if {$larger} continue
      set inst [$block findInst $iname]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $iname]] }
      if {$inst eq "NULL"} { utl::error FLW 982 "ECO: no instance for the path stage $iname/$pin" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      dict set drivers "[$inst getName]/$pin" $iterm
    }
    if {$stages == 0} { utl::error FLW 983 "ECO: setup misses, but no path stage was read from $log" }
    utl::info FLW 984 "ECO: $stages path stages read, [dict size $drivers] drivers at their largest drive with a slew over 0.35 ns"
    return $drivers
  }

  # The resizer sees no wire on a net that it makes (EST-0027). Fanout
  # buffers from repair_design came out of the route with up to 0.55 pF
  # under a buf_1, and setup went from -2.301 to -2.937 ns on the release
  # build (backend-07). Every round therefore makes no new signal net except
  # hold buffers, which sit beside their loads.
  # The tree's own cells keep their masters during the setup repair, so that
  # the tree keeps the balance it was built with. Registers are only loads
  # of the tree and may be resized: held as well in signoff-06, the flop of
  # the worst path kept its sg13g2_sdfrbpq_1 under 462.5 fF.
  set frozen 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      [$iterm getInst] setDoNotTouch 1
      incr frozen
    }
  }
  if {$frozen == 0} { utl::error FLW 972 "ECO: no clock net found to hold" }
  utl::info FLW 973 "ECO: $frozen clock tree cells held"
  eco_upsize_drivers
  set added [eco_buffer_drivers [eco_violating_drivers buffer] electrical]
  utl::info FLW 974 "ECO: $added buffers at drivers that cannot be resized further"
  set setup_drivers [eco_setup_drivers]

  # An SRAM is clocked through its own buffer (clock_advance_*), which the
  # tree stage sized by the advance that it gave on its estimate. When the
  # macro's read paths come within ECO_ADVANCE_MARGIN (ns) of a setup miss
  # at slow, that buffer takes sg13g2_buf_8, the largest: an earlier and
  # sharper clock at the macro, whose read time falls with the clock slew. In
  # signoff-09 with a second ECO round, sign-off's only miss was such a
  # path, -0.009 ns at u_reorder.u_slice0_ram.rd_data[19], behind an
  # sg13g2_buf_2 (0.340 ns, 0.143 ns slew at the pins, read 6.991 ns), where
  # reorder slice 3's sg13g2_buf_8 gave 0.215 ns, 0.063 ns and 6.930 ns.
  # The margin covers what the ECO's extraction and sign-off's differ on
  # that pin: 0.034 ns of arrival and 0.047 ns of slew in signoff-09.
  # Off with ECO_ADVANCE_MARGIN unset; flow/backend.mk sets it to 0.1
  # (runs/backend-19-second-eco-round.rst).
  proc eco_advance_buffers {margin} {
    set block [ord::get_db_block]
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
    set swapped 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set ends [find_timing_paths -from [get_cells [$inst getName]] -path_delay max -corner slow -group_path_count 1]
      if {[llength $ends] == 0} { utl::error FLW 993 "ECO: no timing path from the macro [$inst getName]" }
      set slack [get_property [lindex $ends 0] slack]
      if {$slack >= $margin} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {![string match clock_advance_* [$buffer getName]]} continue
        # a macro's clock pins share one buffer, which is resized once
        if {[lsearch $sizes [[$buffer getMaster] getName]] < 0} continue
        set larger [lindex $sizes end]
        if {[[$buffer getMaster] getName] eq $larger} continue
        set held [$buffer isDoNotTouch]
        $buffer setDoNotTouch 0
        if {[$buffer swapMaster [[ord::get_db] findMaster $larger]]} {
          incr swapped
          utl::info FLW 994 "ECO: [$buffer getName] of [$inst getName] to $larger, its read paths at [format %.3f $slack] ns"
        }
        $buffer setDoNotTouch $held
      }
    }
    return $swapped
  }
  # Re-tap of an SRAM's clock advance buffer on routed timing. The tree
  # stage entered each advance buffer at the ungated tree net whose
  # estimated arrival came nearest 0.3 ns before the capture flops, but the
  # capture flops hang behind a clock gate on the other tree, and the two
  # trees did not keep their estimated relation after routing: in the third
  # ECO round on signoff-09's database (with the setup margin,
  # runs/backend-21-advance-retap.rst), reorder slice 3's clock pins came
  # at 2.363 ns and its capture flops at 2.184 ns, 0.18 ns after them where
  # the tree stage had put them 0.22 ns ahead, and sign-off's only setup miss
  # was that macro's read path. With ECO_ADVANCE_RETAP=1, the advance buffer
  # of a macro whose read paths come within ECO_ADVANCE_MARGIN is entered
  # at the clock input net of the gate that clocks most of its capture
  # flops, so that macro and flops share the tree down to that gate and the
  # macro is ahead by the gate and the buffers below it. The write paths
  # into the macros had 1.4 ns of setup slack or more in that sign-off, and
  # an earlier macro clock eases their hold. Off unless ECO_ADVANCE_RETAP=1
  # (flow/backend.mk says why).
  proc eco_clock_gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { return "NULL" }
      set inst [$driver getInst]
      if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} { return $inst }
      set next "NULL"
      foreach it [$inst getITerms] {
        if {[$it isInputSignal] && [$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK"} {
          set next [$it getNet]
          break
        }
      }
      set net $next
    }
    return "NULL"
  }
  proc eco_advance_retap {margin} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set paths [find_timing_paths -from [get_cells [$inst getName]] -path_delay max -corner slow \
        -group_path_count 256 -endpoint_path_count 1]
      if {[llength $paths] == 0} { utl::error FLW 996 "ECO: no timing path from the macro [$inst getName]" }
      if {[get_property [lindex $paths 0] slack] >= $margin} continue
      # the gate above most of the read paths' capture flops
      set count [dict create]
      foreach path $paths {
        if {[catch {sta::sta_to_db_pin [get_property $path endpoint]} end] || $end eq "NULL"} continue
        set flop [$end getInst]
        set clock_pin [$flop findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        set gate [eco_clock_gate_of $clock_pin]
        if {$gate eq "NULL"} continue
        dict incr count [$gate getName]
      }
      if {[dict size $count] == 0} {
        utl::warn FLW 997 "ECO: [$inst getName]: no clock gate above its capture flops, advance buffer left"
        continue
      }
      set gate_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
      set gate [$block findInst $gate_name]
      set tap [[$gate findITerm CLK] getNet]
      # the macro's advance buffer
      set buffer "NULL"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match clock_advance_* [[$driver getInst] getName]]} {
          set buffer [$driver getInst]
          break
        }
      }
      if {$buffer eq "NULL"} { utl::error FLW 998 "ECO: [$inst getName] has no clock advance buffer" }
      set input [$buffer findITerm A]
      set old [$input getNet]
      if {$old eq $tap} continue
      # ECO_ADVANCE_RETAP_REACH (um): a tap whose driver stands farther from
      # the buffer is left, since each re-tap adds a rule net of that length
      # to the incremental global route
      if {[info exists ::env(ECO_ADVANCE_RETAP_REACH)] && $::env(ECO_ADVANCE_RETAP_REACH) ne ""} {
        set tap_box [[[$tap getFirstOutput] getInst] getBBox]
        set buffer_box [$buffer getBBox]
        set reach [expr {(abs([$tap_box xMin] - [$buffer_box xMin]) + abs([$tap_box yMin] - [$buffer_box yMin])) / 1000.0}]
        if {$reach > $::env(ECO_ADVANCE_RETAP_REACH)} {
          utl::info FLW 907 [format "ECO: %s of %s left, its tap %s %.0f um away" \
            [$buffer getName] [$inst getName] [$tap getName] $reach]
          continue
        }
      }
      if {[llength [$tap getITerms]] > 8} {
        utl::warn FLW 999 "ECO: [$inst getName]: [$tap getName] has no room under the fanout limit, advance buffer left"
        continue
      }
      set held [$buffer isDoNotTouch]
      $buffer setDoNotTouch 0
      $input disconnect
      $input connect $tap
      $buffer setDoNotTouch $held
      incr moved
      utl::info FLW 904 [format "ECO: %s of %s from %s to %s, the input of %s (read paths at %.3f ns)" \
        [$buffer getName] [$inst getName] [$old getName] [$tap getName] $gate_name \
        [get_property [lindex $paths 0] slack]]
    }
    return $moved
  }
  # ECO_ADVANCE_RETAP_ROUND: the first ECO round that re-taps. In a first
  # round the re-tap congested the incremental global route (signoff-11);
  # as a third round on signoff-10's result it routed clean
  # (runs/signoff-11.rst).
  set retap_round 1
  if {[info exists ::env(ECO_ADVANCE_RETAP_ROUND)] && $::env(ECO_ADVANCE_RETAP_ROUND) ne ""} {
    set retap_round $::env(ECO_ADVANCE_RETAP_ROUND)
  }
  if {[info exists ::env(ECO_ADVANCE_RETAP)] && $::env(ECO_ADVANCE_RETAP) eq "1" && $::env(ECO_ROUND) >= $retap_round} {
    if {![info exists ::env(ECO_ADVANCE_MARGIN)] || $::env(ECO_ADVANCE_MARGIN) eq ""} {
      utl::error FLW 905 "ECO: ECO_ADVANCE_RETAP needs ECO_ADVANCE_MARGIN"
    }
    utl::info FLW 906 "ECO: [eco_advance_retap $::env(ECO_ADVANCE_MARGIN)] SRAM clock advance buffers entered again"
  }
  if {[info exists ::env(ECO_ADVANCE_MARGIN)] && $::env(ECO_ADVANCE_MARGIN) ne ""} {
    utl::info FLW 995 "ECO: [eco_advance_buffers $::env(ECO_ADVANCE_MARGIN)] SRAM clock advance buffers resized"
  }
  # The sizing works to ECO_SETUP_MARGIN (ns, default 0 when unset), whose
  # value flow/backend.mk derives. A sizing at margin 0 left sign-off's last
  # misses on signoff-09's database behind cells it had no reason to touch
  # (runs/backend-19-second-eco-round.rst).
  set setup_margin 0.0
  if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
    set setup_margin $::env(ECO_SETUP_MARGIN)
  }
  # Port nets and their cells are held through the setup sizing, the nets
  # also through the hold repair (flow/eco_port_nets.tcl)
  set port_objects [eco_port_objects]
  eco_port_hold $port_objects 1 {nets cells}
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  eco_port_hold $port_objects 0 cells

  # ------------------------------------------------------------ shift hold
  # Each listed pin is used only in shift, so its delay cells cost func
  # nothing. A delay cell gives 0.29 ns at fast, so one is placed for each
  # 0.25 ns under ECO_SHIFT_HOLD_MARGIN, four at most.
  set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set shift_delays 0
  foreach line $shift_pins {
    # cell names keep their escaped brackets, so the line is not read as a list
    regexp {^(.*) (\S+) (\S+)$} $line -> inst_name term_name slack
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 943 "ECO shift: no cell $inst_name"
    }
    set iterm [$inst findITerm $term_name]
    set count [expr {min(4, max(1, int(ceil(($::env(ECO_SHIFT_HOLD_MARGIN) - $slack) / 0.25))))}]
    lassign [$inst getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
      set name eco$::env(ECO_ROUND)_shift_[$inst getId]_${term_name}_$k
      set delay [odb::dbInst_create $block $delay_master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$delay findITerm A] connect [$iterm getNet]
      $iterm disconnect
      [$delay findITerm X] connect $net
      $iterm connect $net
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      incr shift_delays
    }
  }
  utl::info FLW 944 "ECO: $shift_delays delay cells on [llength $shift_pins] shift-only pins under the hold margin"

  # A hold buffer goes on the flop's output net, which a held flop refuses
  # (RSZ-3009), so the hold is released first
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 0 }
    }
  }
  # The hold repair estimates the nets that it makes from their places.
  # On a routed database repair_timing takes the routed source, and every
  # hold buffer then routes its nets again through the incremental global
  # route; in signoff-08's database, whose incremental route carried
  # overflow, that ran two hours on one thread without an end
  # (runs/signoff-08.rst). A hold buffer stands beside its load, so its
  # short nets are estimated from their places, the unchanged nets keep the
  # extracted parasitics, and the extraction after the route times them
  # all. On signoff-08's database the repair then took seconds, with 54
  # buffers for 1,039 endpoints (runs/backend-18).
  rename design_is_routed eco_design_is_routed
  proc design_is_routed {args} { return 0 }
  est::set_parasitics_src placement
  # ECO_HOLD_MARGIN stands above sign-off's hold margin by what this
  # estimate and the extraction after the route read above sign-off's
  # timing (flow/backend.mk)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint
  rename design_is_routed {}
  rename eco_design_is_routed design_is_routed
  eco_port_hold $port_objects 0 nets

  # The setup buffers are placed last: a net made here has no parasitics,
  # and with 17 such nets ahead of the repairs (a trial on signoff-07's
  # routed database) the resizer warned EST-0027, started the setup repair at
  # -0.427 ns in place of -0.247 and put 1,075 hold buffers where it had put
  # 106 without them. Their drivers are chosen before the sizing, since the
  # sizing's gain on the extracted wires (-0.247 to -0.012 ns in that trial)
  # did not outlast the route in signoff-07 (-0.253 ns after it). The hold
  # repair's margin also covers the shorter delay that a buffered stage
  # gives at the fast corner.
  set added [eco_buffer_drivers $setup_drivers setup]
  utl::info FLW 985 "ECO: $added buffers at drivers on setup misses that cannot be resized further"

  # No new cell stands on a port net (flow/eco_port_nets.tcl)
  eco_check_port_nets $::eco_cells

  # Unchanged cells are locked while the new and resized ones are legalized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_cells $name]} continue
    if {[lindex [dict get $::eco_cells $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # Nets whose pins changed, or whose cells moved or changed, are routed again
  # with every net that has a non-default rule. The router reads a routed
  # wire at the layer's default width and ignores its rule, then writes every
  # segment of a rule net back at the rule's width. On the release build that
  # left the trunks half as wide in the router's view as in the layout, made
  # their Metal2 and Metal3 pin stubs double width and broke 28 trunk nets
  # (backend-09), so the trunks are routed again from their guides, with the
  # rule, in every round.
  set moved_cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_cells $name] || [dict get $::eco_cells $name] ne [eco_cell_key $inst]} {
      dict set moved_cells $name 1
    }
  }
  set rerouted 0
  set trunks 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne [eco_net_key $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved_cells [[$iterm getInst] getName]]} { set changed 1; break }
      }
    }
    if {!$changed && [$net getNonDefaultRule] eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {$changed} { incr rerouted } else { incr trunks }
  }
  utl::info FLW 961 "ECO: [dict size $moved_cells] new, moved or resized cells, $rerouted nets to route again"
  utl::info FLW 964 "ECO: $trunks more nets with a non-default rule to route again"
  global_route -end_incremental

  # ------------------------------------------------------------ wires the router cannot read
  # A wire that decodes with a diagonal step, or that ends on a short jog
  # before a pin in one path (which the router reads as one diagonal), loses
  # its wire and is routed again with the changed nets.
  proc eco_wire_orthogonal {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points [dict create]
    set last ""
    set before ""
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} { return 1 }
      if {$op == $odb::dbWireDecoder_PATH} {
        set last ""
        set before ""
      } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set id [$decoder getJunctionValue]
        set last [expr {[dict exists $points $id] ? [dict get $points $id] : ""}]
        set before ""
      } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
        set before ""
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        foreach earlier [list $last [expr {$op == $odb::dbWireDecoder_POINT_EXT ? $before : ""}]] {
          if {$earlier ne "" && [lindex $point 0] != [lindex $earlier 0] && [lindex $point 1] != [lindex $earlier 1]} {
            return 0
          }
        }
        dict set points [$decoder getJunctionId] $point
        set before $last
        set last $point
      }
    }
  }
  set diagonal 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [eco_wire_orthogonal $wire]} continue
    odb::dbWire_destroy $wire
    incr diagonal
  }
  utl::info FLW 963 "ECO: $diagonal more nets with a diagonal step in their wire to route again"
  orfs_write_db $results/5_4_eco_placed.odb
}

# ------------------------------------------------------------ route the changed nets
# Antenna repair comes after the route: run on the routed wires before it,
# it put jumpers in 96 nets that the router then could not read. A pin that
# the router finds without access (DRT-1231), or a wire it cannot read
# (DRT-1010), loses its net's wire and the route is started again.
proc eco_net_of {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  return NULL
}
proc eco_pin_net {name} {
  set block [ord::get_db_block]
  set cut [string last / $name]
  foreach candidate [list [string range $name 0 [expr {$cut - 1}]] [string map {\\ {}} [string range $name 0 [expr {$cut - 1}]]]] {
    set inst [$block findInst $candidate]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$iterm ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}
proc eco_route {args} {
  set log $::env(LOG_DIR)/5_4_eco$::env(ECO_ROUND)_route.log
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {tee -file $log [list detailed_route {*}$args]} error]} { return }
    # The router prints its connectivity breaks outside its logger, so the
    # session's own log is read as well
    set text ""
    foreach file [glob -nocomplain $log $::env(LOG_DIR)/5_4_eco$::env(ECO_ROUND)*.log] {
      set channel [open $file]
      append text [read $channel]
      close $channel
    }
    set nets [dict create]
    foreach line [split $text \n] {
      if {[regexp {DRT-1010\].* on net (\S+)\s*$} $line -> name]} {
        set net [eco_net_of $name]
      } elseif {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> name]} {
        set net [eco_pin_net $name]
      } elseif {[regexp {checkConnectivity break, net (\S+)} $line -> name]} {
        set net [eco_net_of $name]
      } else {
        continue
      }
      if {$net eq "NULL"} { utl::error FLW 966 "ECO: no net for the router's message: $line" }
      dict set nets [$net getName] $net
    }
    if {[dict size $nets] == 0} { utl::error FLW 967 "ECO: detailed route failed: $error" }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    utl::warn FLW 968 "ECO: route attempt $attempt stopped on [dict size $nets] nets, their wires removed"
  }
  utl::error FLW 969 "ECO: detailed route stopped three times"
}

# Ten passes, since the tail passes of the first route took 4 to 8 minutes
# each; the router also works on the markers that the first route left.
eco_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -output_maze $results/maze_eco.log \
  -droute_end_iter 10 -verbose 1
# Rerouted long nets can break the antenna rule again, so repair and route
# repeat while violations remain, up to three rounds. In signoff-05 a single
# round left 5 nets.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas -iterations 1
  eco_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 10 -verbose 1
}
if {[check_antennas]} { utl::warn FLW 979 "ECO: antenna violations remain after three rounds" }

# Markers that the route leaves can be ripped up: every signal net named in
# the report loses its wire and is routed again from its guide, as many
# times as ECO_MARKER_RETRIES says (make's default is 0). In signoff-07 the
# ECO route left 41 markers in one spot beside reorder slice 0 after ten
# passes, shorts of three rerouted nets (a clock trunk among them) with the
# slice's Metal4 supply pins and with each other, which sign-off found as 5
# shorts, 1 LVS short and 1 TM1.b. A trial of two rounds on signoff-07's
# database made it worse: 12 markers after the route, 30 after its two
# antenna rounds, then 41 and 55 after the two rip-up rounds, each net
# routed again along the same guide.
proc eco_marker_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  set markers 0
  foreach line [split $text \n] {
    if {[regexp {^violation type:} $line]} { incr markers; continue }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    # read as text, not as a Tcl list, which would drop the escapes that
    # the database keeps in names such as reorder_wr_data\[67\]
    foreach {source name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [eco_net_of $name]
      if {$net eq "NULL"} { utl::error FLW 986 "ECO: no net for the marker source $source" }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return [list $markers $nets]
}
set report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
set retries [expr {[info exists ::env(ECO_MARKER_RETRIES)] ? $::env(ECO_MARKER_RETRIES) : 0}]
for {set retry 1} {$retry <= $retries} {incr retry} {
  lassign [eco_marker_nets $report] markers nets
  if {$markers == 0} break
  if {[dict size $nets] == 0} {
    utl::warn FLW 987 "ECO: $markers markers remain, none names a signal net"
    break
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  utl::info FLW 988 "ECO: $markers markers remain, retry $retry routes [dict size $nets] of their nets again: [dict keys $nets]"
  eco_route -output_drc $report -droute_end_iter 10 -verbose 1
}
lassign [eco_marker_nets $report] markers nets
utl::info FLW 989 "ECO: $markers markers after the route"
if {[check_antennas]} { utl::warn FLW 990 "ECO: antenna violations after the marker retries" }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $results/5_route.odb
orfs_write_sdc $results/5_route.sdc

# ------------------------------------------------------------ result on extracted parasitics
eco_extract 5_route_eco_after
report_check_types -max_slew -max_capacitance -max_fanout -violators
