# Leaf balance experiment of runs/backend-04-clock.rst, run from the repository root:
#   CTS_ODB=<tree from cts_experiment.tcl> OUT_ODB=... openroad -no_init -exit balance_experiment.tcl
read_db $::env(CTS_ODB)
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach m {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} { read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${m}_slow_1p08V_125C.lib }
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_wire_rc -clock -layer Metal5
set_propagated_clock [all_clocks]
source flow/cts_balance.tcl
clock_balance::run clk
write_db $::env(OUT_ODB)
