# ============================================================================
# backend.mk : clock tree, routing, finishing and hand-off views
# ============================================================================

# Included after flow.mk, whose ORFS call, variant and result paths it uses.
# Each stage restarts from the one before it when its own settings change.

BACKEND_CTS_ODB    := $(FLOW_OUT)/cts.odb
BACKEND_GRT_ODB    := $(FLOW_OUT)/grt.odb
BACKEND_ROUTED_ODB := $(FLOW_OUT)/routed.odb
BACKEND_ECO_ODB    := $(FLOW_OUT)/eco.odb
BACKEND_PORTS_ODB  := $(FLOW_OUT)/eco_ports.odb
BACKEND_FINAL_ODB  := $(FLOW_RESULTS)/6_final.odb
BACKEND_FINAL_GDS  := $(FLOW_RESULTS)/6_final.gds
HANDOFF            := build/handoff

BACKEND_CTS_HOOKS    := $(FLOW_OUT)/settings-clock-tree flow/cts_prepare.tcl flow/cts_repair.tcl flow/cts_balance.tcl flow/cts_trim.tcl flow/cts_test_clock.tcl \
                        flow/clock_tiles.tcl flow/cts_top_tree.tcl flow/cts_tile_balance.tcl flow/shift_hold.tcl constraints/shift.sdc
BACKEND_GRT_HOOKS    := $(FLOW_OUT)/settings-global-route flow/route_layers.tcl flow/route_global.tcl flow/route_repair.tcl \
                        flow/cts_balance.tcl flow/cts_tile_balance.tcl
BACKEND_DRT_HOOKS    := $(FLOW_OUT)/settings-detailed-route flow/antenna_threads.tcl
BACKEND_FINISH_HOOKS := $(FLOW_OUT)/settings-finishing flow/finish_names.tcl

.PHONY: cts grt route eco finish views layout-final

cts: $(BACKEND_CTS_ODB)
grt: $(BACKEND_GRT_ODB)
route: $(BACKEND_ROUTED_ODB)
eco: $(BACKEND_PORTS_ODB)
finish: $(BACKEND_FINAL_GDS)

# ------------------------------------------------------------ clock tree
# The flow's constraints never see shift, so shift hold is repaired on the
# built tree in a session of its own, before global routing.
$(BACKEND_CTS_ODB): $(PLACED_ODB) $(BACKEND_CTS_HOOKS) $(FLOW_OUT)/dce_flow.sdc
	$(ORFS) clean_cts
	rm -f $(FLOW_RESULTS)/trunk_rule_dropped.txt
	$(ORFS) do-cts
	SHIFT_HOLD_STEP=repair $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	SHIFT_HOLD_STEP=report $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_3_shift_hold_report
	cp $(FLOW_RESULTS)/4_cts.odb $@

# ------------------------------------------------------------ global route
# The stock step's power recovery and antenna repair are left out: the
# repair session routes the whole design again and repairs antennas after
# it, and on the release build of 5c4e1d1, with 8 gcells of overflow left
# for the detailed router, the stock step's parasitics estimate after its
# antenna repair found no global route (EST-0005).
# A global route that stops on a trunk net (GRT-0183) puts it on a list
# (flow/route_layers.tcl) and runs again. The global router then sees the
# listed nets without their trunk rule, but they keep it in the database, so
# the detailed router draws them at double width. The list belongs to one
# tree and goes with it. The repair session routes the whole design again
# and is retried the same way (the build of 04c57b9 stopped there on
# clknet_3_1_0_u_src_ingress.stage_clk). A session that fails without a new
# net on the list fails the stage.
BACKEND_TRUNK_LIST := $(FLOW_RESULTS)/trunk_rule_dropped.txt

$(BACKEND_GRT_ODB): $(BACKEND_CTS_ODB) $(BACKEND_GRT_HOOKS)
	$(ORFS) clean_route
	for attempt in 1 2 3 4 5 6; do \
	  before=$$(cat $(BACKEND_TRUNK_LIST) 2>/dev/null | wc -l); \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_global.tcl RUN_LOG_NAME_STEM=5_1_grt && break; \
	  after=$$(cat $(BACKEND_TRUNK_LIST) 2>/dev/null | wc -l); \
	  if [ $$after -eq $$before ] || [ $$attempt -eq 6 ]; then \
	    echo "global route failed on attempt $$attempt, no new net on $(BACKEND_TRUNK_LIST)"; exit 1; \
	  fi; \
	done
	for attempt in 1 2 3 4 5 6; do \
	  before=$$(cat $(BACKEND_TRUNK_LIST) 2>/dev/null | wc -l); \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair && break; \
	  after=$$(cat $(BACKEND_TRUNK_LIST) 2>/dev/null | wc -l); \
	  if [ $$after -eq $$before ] || [ $$attempt -eq 6 ]; then \
	    echo "global route repair failed on attempt $$attempt, no new net on $(BACKEND_TRUNK_LIST)"; exit 1; \
	  fi; \
	done
	cp $(FLOW_RESULTS)/5_1_grt.odb $@

# ------------------------------------------------------------ detailed route and fill cells
$(BACKEND_ROUTED_ODB): $(BACKEND_GRT_ODB) $(BACKEND_DRT_HOOKS)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $@

# ------------------------------------------------------------ last repairs on the routed database
# The stage leaves its result as the flow's 5_route.odb, which the finish
# stage reads.
# Two rounds by default, each ending on its own extraction, and the second
# repairing on the first's. On signoff-09's database the second round (a
# trial, runs/backend-19-second-eco-round.rst) cleared the 12 markers that
# the first round's antenna passes had left over reorder slice 0, and took
# sign-off's hold from -0.010 ns to a pass and its setup from -0.068 ns at
# 10 endpoints to -0.009 ns at 1, in about 50 minutes at 4 threads.
# A third round re-taps the SRAM clock advance buffers (ECO_ADVANCE_RETAP_ROUND
# below, runs/signoff-11.rst).
# A fourth round repairs what the third one's re-tap and route changed,
# shift hold included (flow/eco_shift_hold.tcl), before the final report.
ECO_ROUNDS ?= 4
# SRAM clock advance buffers of macros whose read paths come within this
# margin (ns) of a setup miss go to sg13g2_buf_8 (flow/finish_eco.tcl). In
# a third ECO round on signoff-09's database it took reorder slice 0's read
# paths from sign-off's only miss to a pass (-0.009 ns to none; the worst
# went to -0.005 ns at reorder slice 3, runs/backend-19-second-eco-round.rst).
# Empty turns it off.
export ECO_ADVANCE_MARGIN ?= 0.1
# The ECO's setup sizing at slow and hold repair at fast work to these
# margins (ns), so that sign-off keeps +0.02 ns of setup and +0.05 ns of
# hold, the spread between two builds of one release. On signoff-12's
# database the ECO's own timing read above sign-off's at the endpoints
# within 0.1 ns: its extraction by up to 0.075 ns (setup) and 0.056 ns
# (hold), and the repair's view by a further 0.006 and 0.060 ns. Empty or
# 0 turns the setup sizing off.
export ECO_SETUP_MARGIN ?= 0.11
export ECO_HOLD_MARGIN  ?= 0.17
# Shift hold is timed on the round's extraction alone, with no repair
# estimate, so its margin is sign-off's 0.05 ns plus the extraction's
# 0.056 ns above sign-off. The paths that only shift uses get delay cells
# on at most ECO_SHIFT_PIN_LIMIT pins a round (flow/eco_shift_hold.tcl).
export ECO_SHIFT_HOLD_MARGIN ?= 0.11
export ECO_SHIFT_PIN_LIMIT   ?= 400
# An SRAM clock advance buffer whose macro's read paths come within
# ECO_ADVANCE_MARGIN is entered again at the clock input of the gate above
# its capture flops (flow/finish_eco.tcl). Two ECO rounds with it on the
# best earlier database (signoff-09 after three rounds, trial) took the
# ECO's setup from -0.014 to +0.051 ns, and the sign-off run on the result
# found no setup, hold, routing, DRC or LVS miss
# (runs/backend-21-advance-retap.rst). In a first ECO round it congested
# the incremental global route and stopped the detailed route (DRT-0352,
# signoff-11), but as a third round on signoff-10's result it routed clean
# and the sign-off run found no setup, hold, routing, DRC or LVS miss
# (runs/signoff-11.rst). So it runs from ECO_ADVANCE_RETAP_ROUND on, and
# the ECO runs three rounds. 0 turns it off.
export ECO_ADVANCE_RETAP ?= 1
export ECO_ADVANCE_RETAP_ROUND ?= 3
# Rip-up rounds for the nets at the ECO route's last markers. Off by
# default: on signoff-07's database the route and its antenna rounds left
# 30 markers, and two rip-up rounds left 41 and then 55
# (runs/backend-17-mixed-nets-eco.rst).
ECO_MARKER_RETRIES ?= 0

$(BACKEND_ECO_ODB): $(BACKEND_ROUTED_ODB) flow/finish_eco.tcl flow/eco_shift_hold.tcl flow/eco_constraints.tcl flow/eco_port_nets.tcl flow/finish_names.tcl flow/antenna_threads.tcl \
                    $(FLOW_OUT)/dce_flow.sdc constraints/shift.sdc
	cp $(BACKEND_ROUTED_ODB) $(FLOW_RESULTS)/5_4_pre_eco.odb
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  ECO_ROUND=$$round ECO_STEP=extract $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/finish_eco.tcl RUN_LOG_NAME_STEM=5_4_eco$${round}_extract && \
	  ECO_ROUND=$$round $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_shift_hold.tcl RUN_LOG_NAME_STEM=5_4_eco$${round}_shift && \
	  ECO_ROUND=$$round ECO_STEP=repair ECO_MARKER_RETRIES=$(ECO_MARKER_RETRIES) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/finish_eco.tcl RUN_LOG_NAME_STEM=5_4_eco$$round && \
	  cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_pre_eco.odb || exit 1; \
	done
	cp $(FLOW_RESULTS)/5_route.odb $@

# One more round whose shift session also delays the APB input registers,
# which no shift-only pin reaches (flow/eco_shift_ports.tcl).
$(BACKEND_PORTS_ODB): $(BACKEND_ECO_ODB) flow/eco_shift_ports.tcl
	cp $(BACKEND_ECO_ODB) $(FLOW_RESULTS)/5_4_pre_eco.odb
	round=$$(( $(ECO_ROUNDS) + 1 )); \
	ECO_ROUND=$$round ECO_STEP=extract $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/finish_eco.tcl RUN_LOG_NAME_STEM=5_4_eco$${round}_extract && \
	ECO_ROUND=$$round $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_shift_ports.tcl RUN_LOG_NAME_STEM=5_4_eco$${round}_shift && \
	ECO_ROUND=$$round ECO_STEP=repair ECO_MARKER_RETRIES=$(ECO_MARKER_RETRIES) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/finish_eco.tcl RUN_LOG_NAME_STEM=5_4_eco$$round
	cp $(FLOW_RESULTS)/5_route.odb $@

# ------------------------------------------------------------ final database and GDS
$(BACKEND_FINAL_GDS): $(BACKEND_PORTS_ODB) $(BACKEND_FINISH_HOOKS)
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds

$(BACKEND_FINAL_ODB): $(BACKEND_FINAL_GDS)

# ------------------------------------------------------------ hand-off views
# Timing views are written one corner a session, because with several
# corners loaded every view gets the slow clock-to-output. The IR and EM
# reports (mk/handoff.mk) are written whatever their verdict, so that the
# integrator gets every figure, and views then fails on a report that did
# not pass.
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func bist shift
VIEW_ROUTE   := openroad -no_init -exit -threads 2
VIEW_REPORTS := $(HANDOFF)/ir_report.txt $(HANDOFF)/em_report.txt

views: $(HANDOFF)/dce.gds $(HANDOFF)/dce.lef $(HANDOFF)/dce.v $(HANDOFF)/dce_physical.v \
       $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/dce_$(corner).lib $(HANDOFF)/dce_$(corner).spef) \
       $(foreach mode,$(VIEW_MODES),$(HANDOFF)/sdc/dce_$(mode).sdc $(HANDOFF)/sdc/$(mode).sdc) \
       $(HANDOFF)/sdc/common.tcl $(VIEW_REPORTS)
	failed=0; \
	for report in $(VIEW_REPORTS); do \
	  verdict=$$(tail -n 1 $$report); \
	  echo "$$report: $$verdict"; \
	  case "$$verdict" in "IR PASS"|"EM PASS") ;; *) failed=1;; esac; \
	done; \
	exit $$failed

$(HANDOFF)/dce.gds: $(BACKEND_FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/dce.lef: $(BACKEND_FINAL_ODB) flow/finish_views.tcl
	mkdir -p $(@D)
	VIEW_ODB=$< VIEW_STEP=lef VIEW_OUT=$(HANDOFF) \
	  $(VIEW_ROUTE) -log $(HANDOFF)/lef.log flow/finish_views.tcl

$(HANDOFF)/dce.v $(HANDOFF)/dce_physical.v &: $(BACKEND_FINAL_ODB) flow/finish_views.tcl
	mkdir -p $(@D)
	VIEW_ODB=$< VIEW_STEP=netlist VIEW_OUT=$(HANDOFF) \
	  $(VIEW_ROUTE) -log $(HANDOFF)/netlist.log flow/finish_views.tcl

$(HANDOFF)/dce_%.spef $(HANDOFF)/dce_%.lib: $(BACKEND_FINAL_ODB) flow/finish_views.tcl constraints/func.sdc constraints/common.tcl
	mkdir -p $(@D)
	VIEW_ODB=$< VIEW_STEP=timing VIEW_CORNER=$* VIEW_OUT=$(HANDOFF) VIEW_SDC=constraints/func.sdc \
	  $(VIEW_ROUTE) -log $(HANDOFF)/timing_$*.log flow/finish_views.tcl

# The mode constraints as written, and each mode's constraints as the tool
# read them on the final database with all three corners. The written ones
# stand alone, because the port budgets of the sources call the sign-off
# command's own clock arrival procedures.
$(HANDOFF)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sdc/common.tcl: constraints/common.tcl
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sdc/dce_%.sdc: $(BACKEND_FINAL_ODB) $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/dce_$(corner).spef) \
                          flow/finish_views.tcl constraints/%.sdc constraints/common.tcl
	mkdir -p $(@D)
	VIEW_ODB=$< VIEW_STEP=sdc VIEW_MODE=$* VIEW_OUT=$(HANDOFF) VIEW_SDC=constraints/$*.sdc \
	  $(VIEW_ROUTE) -log $(HANDOFF)/sdc_$*.log flow/finish_views.tcl
	test -s $@

# ------------------------------------------------------------ layout picture
doc/layout.png: $(BACKEND_FINAL_GDS) flow/finish_image.py
	klayout -zz -r flow/finish_image.py -rd gds=$< \
	  -rd layer_properties=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  -rd image=$@ -rd width=800 -rd height=536

layout-final: doc/layout.png
