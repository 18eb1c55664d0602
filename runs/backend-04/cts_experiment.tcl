# Clock tree experiment of runs/backend-04-clock.rst, run from the repository root:
#   PLACED_ODB=... CTS_RC=default|m5 CTS_VARIANT_ARGS="..." OUT=arrivals.txt openroad -no_init -exit cts_experiment.tcl
# Builds the tree on a placed database without repair, and writes the late
# arrival at every register clock pin with its clock gate group.
read_db $::env(PLACED_ODB)
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach m {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} { read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${m}_slow_1p08V_125C.lib }
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$::env(CTS_RC) eq "m5"} { set_wire_rc -clock -layer Metal5 }
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source flow/cts_prepare.tcl
set t0 [clock seconds]
clock_tree_synthesis {*}$::env(CTS_VARIANT_ARGS)
puts "CTS took [expr {[clock seconds]-$t0}] s"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
set block [ord::get_db_block]
set n 0
foreach inst [$block getInsts] { if {[string match *clk* [$inst getName]] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {incr n} }
puts "clock buffers $n"
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $m]} continue
  set it [$inst findITerm CLK]; if {$it eq "NULL" || [$it getNet] eq "NULL"} continue
  set net [$it getNet]; set grp free; set depth 0
  while {$net ne "NULL" && $depth < 40} {
    set d [$net getFirstOutput]; if {$d eq "NULL"} break
    set di [$d getInst]; set dm [[$di getMaster] getName]
    if {[string match sg13g2_*lgcp* $dm]} { set grp [$di getName]; break }
    set in [$di findITerm A]; if {$in eq "NULL"} break
    set net [$in getNet]; incr depth
  }
  set a ""
  foreach v [[get_pins [$inst getName]/CLK] vertices] { set p [sta::vertex_worst_arrival_path_rf $v rise max]; if {$p ne "NULL"} {set a [expr {[$p arrival]*1e9}]} }
  set clks [get_property [get_pins [$inst getName]/CLK] clocks]
  puts $out "$a $grp [get_name [lindex $clks 0]] [$inst getName] $depth"
}
close $out
write_db $::env(OUT).odb
