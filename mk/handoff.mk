# ============================================================================
# handoff.mk : power reports, netlist BIST and view read-back
# ============================================================================

# Included after flow/backend.mk and mk/checks.mk, whose hand-off folder,
# result paths and expect_failure it uses. The sign-off folder and the name
# of the run that made it are given on the command line for a new build:
#   make views HANDOFF_SIGNOFF=build/signoff/dce HANDOFF_RUN=signoff-08
HANDOFF_SIGNOFF ?= build/signoff/dce
HANDOFF_RUN     ?= signoff-18
HANDOFF_RESULTS ?= $(CHECKS_RESULTS)
HANDOFF_SELF    := build/checks/handoff_selftest
HANDOFF_ROUTE   := openroad -no_init -exit -threads 2
HANDOFF_STA     := sta -no_init -no_splash -exit

.PHONY: handoff-reports handoff-selftest ir-report-selftest em-report-selftest \
        check-bist-netlist check-bist-netlist-selftest views-readback views-readback-selftest views-compare \
        integration-tables

# ------------------------------------------------------------ IR and EM reports at 1.25 times the peak
# A report is kept whatever its verdict, and views judges it. A report that
# could not be made (a missing or unread input) fails here.
IR_REPORT_RUN = python3 scripts/ir_report.py --ir $(HANDOFF_SIGNOFF)/ir --report $(HANDOFF_SIGNOFF)/report.json \
                --def $(HANDOFF_SIGNOFF)/layout/final.def --config $(CONFIG) --run $(HANDOFF_RUN)
EM_REPORT_RUN = python3 scripts/em_report.py --ir $(HANDOFF_SIGNOFF)/ir --odb $(HANDOFF_SIGNOFF)/layout/final.odb \
                --report $(HANDOFF_SIGNOFF)/report.json --config $(CONFIG) --run $(HANDOFF_RUN)

handoff-reports: $(HANDOFF)/ir_report.txt $(HANDOFF)/em_report.txt

$(HANDOFF)/ir_report.txt: scripts/ir_report.py $(HANDOFF_SIGNOFF)/report.json $(wildcard $(HANDOFF_SIGNOFF)/ir/*)
	mkdir -p $(@D)
	$(IR_REPORT_RUN) > $@.new || true
	mv $@.new $@
	cat $@
	grep -q -e '^IR PASS' -e '^IR FAIL [A-Z]* [0-9.]*%' -e '^IR FAIL [A-Z]* taps' $@

$(HANDOFF)/em_report.txt: scripts/em_report.py scripts/em_check.py scripts/clock_trunk_width.tcl \
                          $(HANDOFF_SIGNOFF)/report.json $(wildcard $(HANDOFF_SIGNOFF)/ir/*.current.csv)
	mkdir -p $(@D)
	$(EM_REPORT_RUN) --out $(HANDOFF)/em > $@.new || true
	mv $@.new $@
	sed -n '/^Supply wires/,/^Clock trunks/p' $@
	tail -n 4 $@
	grep -q '^EM PASS' $@ || grep -q -x 'EM FAIL \(supply grid\|[0-9]* clock trunk nets narrow\)\(, [0-9]* clock trunk nets narrow\)\?' $@

# Bad inputs of the IR report: one node 30 mV low with the solver's own
# figure to match, each rail's taps short of one, a node line cut short, and
# a missing current file. Large files are linked, not copied.
ir-report-selftest:
	rm -rf $(HANDOFF_SELF)/ir
	for case in low tap cut missing; do \
	  mkdir -p $(HANDOFF_SELF)/ir/$$case; \
	  for file in $(HANDOFF_SIGNOFF)/ir/*; do ln -s $(CURDIR)/$$file $(HANDOFF_SELF)/ir/$$case/; done; \
	done
	rm $(HANDOFF_SELF)/ir/low/VDD.voltage.csv $(HANDOFF_SELF)/ir/low/VDD.log
	awk -F, -v OFS=, 'NR == 2 { $$6 = 1.170000 } 1' $(HANDOFF_SIGNOFF)/ir/VDD.voltage.csv > $(HANDOFF_SELF)/ir/low/VDD.voltage.csv
	sed 's/^Worstcase IR drop: .*/Worstcase IR drop: 3.00e-02 V/' $(HANDOFF_SIGNOFF)/ir/VDD.log > $(HANDOFF_SELF)/ir/low/VDD.log
	for net in VDD VSS; do \
	  rm $(HANDOFF_SELF)/ir/tap/$$net.tcl; \
	  sed '/^set ::so::sources/s/ \[list "TopMetal2" \[list "[0-9]*" "0" "[0-9]*" "30000"\]\]//' $(HANDOFF_SIGNOFF)/ir/$$net.tcl \
	    > $(HANDOFF_SELF)/ir/tap/$$net.tcl; \
	done
	rm $(HANDOFF_SELF)/ir/cut/VSS.voltage.csv
	{ head -n 2 $(HANDOFF_SIGNOFF)/ir/VSS.voltage.csv; echo "hold1,VSS,Metal1"; tail -n +3 $(HANDOFF_SIGNOFF)/ir/VSS.voltage.csv; } \
	  > $(HANDOFF_SELF)/ir/cut/VSS.voltage.csv
	rm $(HANDOFF_SELF)/ir/missing/VSS.current.csv
	$(call expect_failure,$(subst $(HANDOFF_SIGNOFF)/ir,$(HANDOFF_SELF)/ir/low,$(IR_REPORT_RUN)),$(HANDOFF_SELF)/ir/low.log,IR FAIL VDD 3.125%.*)
	$(call expect_failure,$(subst $(HANDOFF_SIGNOFF)/ir,$(HANDOFF_SELF)/ir/tap,$(IR_REPORT_RUN)) --taps 4,$(HANDOFF_SELF)/ir/tap.log,IR FAIL .*VDD taps -[0-9.]*% off the supply current.*)
	$(call expect_failure,$(subst $(HANDOFF_SIGNOFF)/ir,$(HANDOFF_SELF)/ir/cut,$(IR_REPORT_RUN)),$(HANDOFF_SELF)/ir/cut.log,IR FAIL .*VSS.voltage.csv line 3 is not a node: hold1.VSS.Metal1)
	$(call expect_failure,$(subst $(HANDOFF_SIGNOFF)/ir,$(HANDOFF_SELF)/ir/missing,$(IR_REPORT_RUN)),$(HANDOFF_SELF)/ir/missing.log,IR FAIL .*VSS.current.csv not found)

# Bad inputs of the EM report: every supply current a thousand times larger,
# and a missing database.
em-report-selftest:
	rm -rf $(HANDOFF_SELF)/em
	mkdir -p $(HANDOFF_SELF)/em/large
	for file in $(HANDOFF_SIGNOFF)/ir/*.current.csv; do \
	  awk -F, -v OFS=, 'NR > 1 { $$7 = $$7 * 1000 } 1' $$file > $(HANDOFF_SELF)/em/large/$$(basename $$file); \
	done
	$(call expect_failure,$(subst $(HANDOFF_SIGNOFF)/ir,$(HANDOFF_SELF)/em/large,$(EM_REPORT_RUN)) --out $(HANDOFF_SELF)/em/large_run,$(HANDOFF_SELF)/em/large.log,EM FAIL supply grid.*)
	grep -m1 'TopMetal2 .*OVER' $(HANDOFF_SELF)/em/large.log
	$(call expect_failure,$(subst layout/final.odb,layout/missing.odb,$(EM_REPORT_RUN)) --out $(HANDOFF_SELF)/em/missing_run,$(HANDOFF_SELF)/em/missing.log,EM FAIL .*missing.odb not found)

# ------------------------------------------------------------ BIST on the final netlist
# March C- through APB on the final netlist, with one planted fault in a
# stripe macro and one in a bitmap macro. Each run must flag exactly its
# macro in BIST_STATUS and give it a signature other than the constant.
BIST_NETLIST ?= $(HANDOFF_RESULTS)/6_final.v
BIST_FAULTS  := bist_fault_tb.dut.u_stripe_bank1.u_slice1_ram.u_macro:stuck:300:17:0:0:0020 \
                bist_fault_tb.dut.u_bitmap.g_macro[1].u_sram.u_macro:coupling:400:63:0:10:2000
BIST_RUN      = python3 scripts/bist_fault_sim.py $(BIST_NETLIST)

check-bist-netlist:
	failed=0; \
	for fault in $(BIST_FAULTS); do \
	  IFS=: read -r path kind addr bit value aggressor mask <<< "$$fault"; \
	  name=$$(basename $${path//[\[\]]/_}); \
	  $(BIST_RUN) --out build/checks/bist_netlist/$$kind \
	    --fault "+fault_path=$$path +fault_kind=$$kind +fault_addr=$$addr +fault_bit=$$bit +fault_value=$$value +fault_aggressor=$$aggressor" \
	    --expect-fail $$mask || failed=1; \
	done; \
	exit $$failed

# Bad input: the stripe fault is planted, but the expected mask names the
# reorder macro 9, so the compare of status bits must fail.
check-bist-netlist-selftest:
	mkdir -p $(HANDOFF_SELF)/bist
	$(call expect_failure,$(BIST_RUN) --out $(HANDOFF_SELF)/bist/wrong_macro \
	  --fault "+fault_path=bist_fault_tb.dut.u_stripe_bank1.u_slice1_ram.u_macro +fault_kind=stuck +fault_addr=300 +fault_bit=17 +fault_value=0" \
	  --expect-fail 0200,$(HANDOFF_SELF)/bist/wrong_macro.log,BIST NETLIST FAIL see .*)
	grep -m1 '^ERROR MACRO' $(HANDOFF_SELF)/bist/wrong_macro.log
	$(call expect_failure,python3 scripts/bist_fault_sim.py $(HANDOFF_SELF)/bist/missing.v --out $(HANDOFF_SELF)/bist/missing,$(HANDOFF_SELF)/bist/missing.log,BIST NETLIST FAIL .*missing.v not found)

# ------------------------------------------------------------ views read back in their consumers
# The abstract and the Liberty of each corner in OpenROAD, both netlists in
# Icarus, and the SPEF of each corner with the netlist in OpenSTA. Any
# error or warning of a consumer fails.
READBACK       := build/checks/readback
READBACK_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
READBACK_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

views-readback:
	mkdir -p $(READBACK)
	failed=0; \
	READBACK_VIEWS=$(HANDOFF) $(HANDOFF_ROUTE) -log $(READBACK)/lef_lib.log scripts/readback_abstract.tcl > /dev/null 2>&1; \
	sed -n '/^Abstract/,$$p' $(READBACK)/lef_lib.log; \
	grep -q '^READBACK PASS abstract' $(READBACK)/lef_lib.log || failed=1; \
	for netlist in dce; do \
	  iverilog -g2012 -DFUNCTIONAL -o $(READBACK)/$$netlist.vvp -s dce $(HANDOFF)/$$netlist.v \
	    $(READBACK_CELLS)/sg13g2_stdcell.v $(READBACK_CELLS)/sg13g2_udp.v \
	    $(READBACK_SRAMS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(READBACK_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	    $(READBACK_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(READBACK_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    > $(READBACK)/$$netlist.compile.log 2>&1 \
	  && ! grep -q -i -e error -e 'unknown module' $(READBACK)/$$netlist.compile.log \
	  && echo "READBACK PASS netlist $$netlist.v compiled by Icarus" \
	  || { failed=1; echo "READBACK FAIL netlist $$netlist.v, see $(READBACK)/$$netlist.compile.log"; }; \
	done; \
	for corner in $(VIEW_CORNERS); do \
	  READBACK_VIEWS=$(HANDOFF) READBACK_CORNER=$$corner $(HANDOFF_STA) scripts/readback_parasitics.tcl \
	    > $(READBACK)/spef_$$corner.log 2>&1; \
	  grep -e '^READBACK' -e '^Annotated' -e '^Worst' -e '^Clock input' $(READBACK)/spef_$$corner.log; \
	  grep -q "^READBACK PASS parasitics $$corner" $(READBACK)/spef_$$corner.log || failed=1; \
	  if grep -m3 -e '^Warning' -e '^Error' $(READBACK)/spef_$$corner.log; then \
	    echo "READBACK FAIL parasitics $$corner: OpenSTA warned"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------ views timed against sign-off
# The netlist, SPEF and dce_func.sdc of each corner in OpenSTA with the
# Liberty files that sign-off read, and the worst setup and hold slack of
# each corner against the sign-off run's own, within 10 ps.
VIEWS_COMPARE         := build/checks/views_compare
VIEWS_COMPARE_VIEWS   ?= $(HANDOFF)
VIEWS_COMPARE_SIGNOFF ?= $(HANDOFF_SIGNOFF)

views-compare:
	mkdir -p $(VIEWS_COMPARE)
	for corner in $(VIEW_CORNERS); do \
	  READBACK_VIEWS=$(VIEWS_COMPARE_VIEWS) READBACK_CORNER=$$corner $(HANDOFF_STA) scripts/readback_parasitics.tcl \
	    > $(VIEWS_COMPARE)/spef_$$corner.log 2>&1; \
	done
	python3 scripts/readback_compare.py --logs $(VIEWS_COMPARE) --signoff $(VIEWS_COMPARE_SIGNOFF) --corners "$(VIEW_CORNERS)"

# Bad inputs: an abstract with one APB pin moved off its edge and one VDD tap
# taken off TopMetal2, a typical SPEF with one net's section cut out, a slow
# SPEF with every resistance doubled, and a sign-off table without its worst
# setup slack.
views-readback-selftest:
	rm -rf $(HANDOFF_SELF)/readback
	mkdir -p $(HANDOFF_SELF)/readback
	for file in $(HANDOFF)/*; do ln -s $(CURDIR)/$$file $(HANDOFF_SELF)/readback/; done
	rm $(HANDOFF_SELF)/readback/dce.lef $(HANDOFF_SELF)/readback/dce_typ.spef
	python3 scripts/readback_damage.py --lef $(HANDOFF)/dce.lef --spef $(HANDOFF)/dce_typ.spef --out $(HANDOFF_SELF)/readback
	$(call expect_failure,READBACK_VIEWS=$(HANDOFF_SELF)/readback $(HANDOFF_ROUTE) scripts/readback_abstract.tcl,$(HANDOFF_SELF)/readback/lef_lib.log,READBACK FAIL abstract [0-9]* faults)
	grep -m1 '^pin .* not on an edge' $(HANDOFF_SELF)/readback/lef_lib.log
	grep -m1 '^VDD .*TopMetal2' $(HANDOFF_SELF)/readback/lef_lib.log
	$(call expect_failure,READBACK_VIEWS=$(HANDOFF_SELF)/readback READBACK_CORNER=typ $(HANDOFF_STA) scripts/readback_parasitics.tcl,$(HANDOFF_SELF)/readback/spef_typ.log,READBACK FAIL parasitics typ .*)
	rm $(HANDOFF_SELF)/readback/dce_slow.spef
	sed 's/^\*R_UNIT 1 OHM$$/*R_UNIT 2 OHM/' $(HANDOFF)/dce_slow.spef > $(HANDOFF_SELF)/readback/dce_slow.spef
	READBACK_VIEWS=$(HANDOFF_SELF)/readback READBACK_CORNER=slow $(HANDOFF_STA) scripts/readback_parasitics.tcl \
	  > $(HANDOFF_SELF)/readback/spef_slow.log 2>&1 || true
	$(call expect_failure,python3 scripts/readback_compare.py --logs $(HANDOFF_SELF)/readback --signoff $(VIEWS_COMPARE_SIGNOFF) --corners slow,$(HANDOFF_SELF)/readback/compare_resistance.log,COMPARE FAIL [0-9] faults: slow setup -[0-9.]* ps.*)
	for run in $(VIEWS_COMPARE_SIGNOFF)/timing/func/slow_*; do \
	  mkdir -p $(HANDOFF_SELF)/readback/signoff/timing/func/$$(basename $$run); \
	  cp $$run/sta.tcl $(HANDOFF_SELF)/readback/signoff/timing/func/$$(basename $$run)/; \
	  grep -v '^worst.max' $$run/sta.tsv > $(HANDOFF_SELF)/readback/signoff/timing/func/$$(basename $$run)/sta.tsv; \
	done
	$(call expect_failure,python3 scripts/readback_compare.py --logs $(HANDOFF_SELF)/readback --signoff $(HANDOFF_SELF)/readback/signoff --corners slow,$(HANDOFF_SELF)/readback/compare_table.log,COMPARE FAIL 1 faults: slow: .*sta.tsv holds no worst max slack)

handoff-selftest: ir-report-selftest em-report-selftest check-bist-netlist-selftest views-readback-selftest

# ------------------------------------------------------------ integration tables
# The figure tables of doc/integration.rst, filled from the reports above
# and the clock tree logs of make check-clock.
# Run after make views, views-readback, check-clock, check-scan and
# check-bist-netlist on the same build.
integration-tables:
	python3 scripts/integration_tables.py --run $(HANDOFF_RUN) --ir-report $(HANDOFF)/ir_report.txt \
	  --em-report $(HANDOFF)/em_report.txt --clock $(CHECKS_BUILD)/clock --readback $(READBACK) \
	  --scan $(CHECKS_BUILD)/scan/shift.log --bist $(CHECKS_BUILD)/bist_netlist --signoff $(HANDOFF_SIGNOFF) \
	  --doc doc/integration.rst
