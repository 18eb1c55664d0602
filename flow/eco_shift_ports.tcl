# ============================================================================
# eco_shift_ports.tcl : shift hold at the APB input registers
# ============================================================================

# In shift the APB ports are timed against clk at its mean arrival, and the
# bridge's request registers take clk through the test clock mux and the
# hold gate, about 0.3 ns later. With the port budgets set on the extracted
# tree (flow/eco_constraints.tcl) the ECO's shift session of the build of
# 346cab6 read those paths at -0.114 ns at fast and had no shift-only pin
# to delay on them, since the port feeds the register's D pin directly.
# This session lists the shift pins as flow/eco_shift_hold.tcl does, and
# adds the D pin of each register under the margin whose path starts at an
# APB input. A delay cell there also lengthens the functional path from the
# same port, which has the APB budget of 9 ns of the 20 ns pclk period
# (constraints/common.tcl); the four delay cells that a pin may get add
# under 3 ns at slow.
source [file join [file dirname [info script]] eco_shift_hold.tcl]

# ------------------------------------------------------------ APB input registers
set added 0
foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                    -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  if {![$start is_top_level_port] || ![string match apb_* [get_full_name $start]]} continue
  set endpoint [sta::sta_to_db_pin [get_property $path_end endpoint]]
  if {$endpoint eq "NULL" || $endpoint eq "" || [[$endpoint getMTerm] getName] ne "D"} continue
  set key "[[$endpoint getInst] getName] D"
  if {[dict exists $listed $key]} continue
  dict set listed $key [get_property $path_end slack]
  incr added
}

set ordered [lsort -real -index 1 [lmap {key slack} $listed {list $key $slack}]]
if {[llength $ordered] > $limit} {
  utl::warn FLW 947 "ECO shift ports: [llength $ordered] pins under $margin ns, the worst $limit get delay cells"
  set ordered [lrange $ordered 0 [expr {$limit - 1}]]
}
set channel [open $::env(RESULTS_DIR)/5_4_eco$::env(ECO_ROUND)_shift_pins.txt w]
foreach entry $ordered {
  puts $channel [format "%s %.4f" [lindex $entry 0] [lindex $entry 1]]
}
close $channel
utl::info FLW 948 "ECO shift ports: $added APB input registers added, [llength $ordered] pins for delay cells"
