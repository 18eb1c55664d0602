# ============================================================================
# checks.mk : own checks beside signoff, with their self-tests
# ============================================================================

CHECKS_BUILD   := build/checks
CHECKS_RESULTS ?= build/flow/orfs/results/ihp-sg13g2/dce/base
CHECKS_SIGNOFF ?= build/signoff/dce
CHECKS_ROUTE   := openroad -no_init -exit -threads 4

# A self-test passes when its check fails on the bad input and prints the
# expected line. Arguments: command, log, the whole expected line as a
# regular expression.
define expect_failure
	if $(1) > $(2) 2>&1; then cat $(2); echo "SELF-TEST FAIL: the check passed on a bad input"; exit 1; fi
	grep -m1 -x -e '$(3)' $(2) || { cat $(2); echo "SELF-TEST FAIL: '$(3)' missing"; exit 1; }
endef

.PHONY: checks checks-selftest check-scan check-scan-selftest check-four-state \
        check-four-state-rtl check-four-state-selftest check-clock check-clock-selftest \
        check-em check-em-selftest check-trunk check-trunk-selftest \
        check-margins check-margins-selftest check-topmetal2 check-topmetal2-selftest \
        check-floorplan-selftest

checks: check-scan check-four-state check-clock check-em check-trunk check-margins check-topmetal2

checks-selftest: check-scan-selftest check-four-state-selftest check-clock-selftest \
                 check-em-selftest check-trunk-selftest check-margins-selftest check-topmetal2-selftest \
                 check-floorplan-selftest

# ------------------------------------------------------------ scan shift
SCAN_NETLIST ?= $(CHECKS_RESULTS)/6_final.v

check-scan:
	python3 scripts/scan_shift_sim.py $(SCAN_NETLIST) --out $(CHECKS_BUILD)/scan

# The bad netlist holds flop 1 of chain 5 out of shift (SCE tied low).
check-scan-selftest:
	mkdir -p $(CHECKS_BUILD)/scan_selftest
	python3 scripts/scan_shift_sim.py tests/cases/scan_shift_chains.v --out $(CHECKS_BUILD)/scan_selftest/good
	sed '/chain5_flop1 /,/;/s/SCE(test_se_buf)/SCE(tie_low)/' tests/cases/scan_shift_chains.v \
	  > $(CHECKS_BUILD)/scan_selftest/held.v
	$(call expect_failure,python3 scripts/scan_shift_sim.py $(CHECKS_BUILD)/scan_selftest/held.v \
	  --out $(CHECKS_BUILD)/scan_selftest/held,$(CHECKS_BUILD)/scan_selftest/held.log,CHAIN 5 length 3: .* [1-9][0-9]* wrong)

# ------------------------------------------------------------ four-state outputs after reset
FOUR_STATE_NETLIST ?= $(CHECKS_RESULTS)/6_final.v

check-four-state:
	python3 scripts/four_state_sim.py --netlist $(FOUR_STATE_NETLIST) --out $(CHECKS_BUILD)/four_state

check-four-state-rtl:
	python3 scripts/four_state_sim.py --rtl design.json --out $(CHECKS_BUILD)/four_state_rtl

check-four-state-selftest:
	mkdir -p $(CHECKS_BUILD)/four_state_selftest
	$(call expect_failure,python3 scripts/four_state_sim.py --netlist tests/cases/four_state_unknown.v \
	  --out $(CHECKS_BUILD)/four_state_selftest,$(CHECKS_BUILD)/four_state_selftest/run.log,UNKNOWN stat_busy in .*)

# ------------------------------------------------------------ clock insertion and skew
# One session a corner. The extracted parasitics are signoff's, where a
# signoff run has left them; otherwise they are estimated from placement.
CLOCK_ODB   ?= $(CHECKS_RESULTS)/6_final.odb
CLOCK_SDC   ?= constraints/func.sdc
CLOCK_NAMES ?= clk pclk
CLOCK_SPEF_slow    ?= $(firstword $(wildcard $(CHECKS_SIGNOFF)/parasitics/*slow*.spef))
CLOCK_SPEF_typical ?= $(firstword $(wildcard $(CHECKS_SIGNOFF)/parasitics/*typ*.spef))
CLOCK_SPEF_fast    ?= $(firstword $(wildcard $(CHECKS_SIGNOFF)/parasitics/*fast*.spef))
# Without a SPEF, CLOCK_PARASITICS=global_route estimates the wires from a
# global-routed database's routes instead of its placement.
CLOCK_PARASITICS ?= placement
CLOCK_RUN = CLOCK_ODB=$(CLOCK_ODB) CLOCK_NAMES="$(CLOCK_NAMES)" CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
            $(CHECKS_ROUTE) scripts/clock_tree_report.tcl

check-clock:
	mkdir -p $(CHECKS_BUILD)/clock
	failed=0; \
	for corner in slow typical fast; do \
	  case $$corner in slow) spef=$(CLOCK_SPEF_slow);; typical) spef=$(CLOCK_SPEF_typical);; fast) spef=$(CLOCK_SPEF_fast);; esac; \
	  CLOCK_CORNER=$$corner CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF=$$spef $(CLOCK_RUN) > $(CHECKS_BUILD)/clock/$$corner.log 2>&1 || failed=1; \
	  sed -n '/^Clock tree at/,$$p' $(CHECKS_BUILD)/clock/$$corner.log; \
	  grep -q '^CLOCK TREE PASS' $(CHECKS_BUILD)/clock/$$corner.log || { failed=1; grep -m1 -e '^CLOCK TREE FAIL' -e 'Error' $(CHECKS_BUILD)/clock/$$corner.log; }; \
	done; \
	exit $$failed

# Bad constraints: a late source at the slow corner, one slow leaf at the fast.
check-clock-selftest:
	mkdir -p $(CHECKS_BUILD)/clock_selftest
	$(call expect_failure,CLOCK_BASE_SDC=$(CLOCK_SDC) CLOCK_SDC=tests/cases/clock_tree_late_source.sdc \
	  CLOCK_CORNER=slow CLOCK_SPEF=$(CLOCK_SPEF_slow) $(CLOCK_RUN),$(CHECKS_BUILD)/clock_selftest/late_source.log,CLOCK TREE FAIL)
	$(call expect_failure,CLOCK_BASE_SDC=$(CLOCK_SDC) CLOCK_SDC=tests/cases/clock_tree_slow_leaf.sdc \
	  CLOCK_CORNER=fast CLOCK_SPEF=$(CLOCK_SPEF_fast) $(CLOCK_RUN),$(CHECKS_BUILD)/clock_selftest/slow_leaf.log,CLOCK TREE FAIL)

# ------------------------------------------------------------ electromigration of the grid
EM_IR_DIR ?= $(CHECKS_SIGNOFF)/ir
EM_ODB    ?= $(CHECKS_SIGNOFF)/layout/final.odb

check-em:
	python3 scripts/em_check.py --ir $(EM_IR_DIR) --odb $(EM_ODB) --out $(CHECKS_BUILD)/em

# Bad inputs: every current a thousand times larger, and a line cut short.
check-em-selftest:
	rm -rf $(CHECKS_BUILD)/em_selftest
	mkdir -p $(CHECKS_BUILD)/em_selftest/large $(CHECKS_BUILD)/em_selftest/cut
	for file in $(EM_IR_DIR)/*.current.csv; do \
	  awk -F, -v OFS=, 'NR > 1 { $$7 = $$7 * 1000 } 1' $$file > $(CHECKS_BUILD)/em_selftest/large/$$(basename $$file); \
	  { head -n 2 $$file; echo "Metal1,1.0"; tail -n +3 $$file; } > $(CHECKS_BUILD)/em_selftest/cut/$$(basename $$file); \
	done
	$(call expect_failure,python3 scripts/em_check.py --ir $(CHECKS_BUILD)/em_selftest/large --odb $(EM_ODB) \
	  --out $(CHECKS_BUILD)/em_selftest,$(CHECKS_BUILD)/em_selftest/large.log,.*  OVER)
	$(call expect_failure,python3 scripts/em_check.py --ir $(CHECKS_BUILD)/em_selftest/cut --odb $(EM_ODB) \
	  --out $(CHECKS_BUILD)/em_selftest,$(CHECKS_BUILD)/em_selftest/cut.log,EM FAIL .* is not a segment: Metal1.1.0)

# ------------------------------------------------------------ clock trunk width
TRUNK_ODB    ?= $(CHECKS_RESULTS)/6_final.odb
TRUNK_CLOCKS ?= clk pclk

check-trunk:
	mkdir -p $(CHECKS_BUILD)/trunk
	TRUNK_ODB=$(TRUNK_ODB) TRUNK_CLOCKS="$(TRUNK_CLOCKS)" $(CHECKS_ROUTE) -log $(CHECKS_BUILD)/trunk/trunk.log \
	  scripts/clock_trunk_width.tcl

# The bad database is a copy with every non-default rule and its wiring removed.
check-trunk-selftest:
	mkdir -p $(CHECKS_BUILD)/trunk_selftest
	TRUNK_ODB=$(TRUNK_ODB) TRUNK_STRIPPED_ODB=$(CHECKS_BUILD)/trunk_selftest/stripped.odb \
	  $(CHECKS_ROUTE) tests/cases/clock_trunk_strip.tcl
	$(call expect_failure,TRUNK_ODB=$(CHECKS_BUILD)/trunk_selftest/stripped.odb TRUNK_CLOCKS="$(TRUNK_CLOCKS)" \
	  $(CHECKS_ROUTE) scripts/clock_trunk_width.tcl,$(CHECKS_BUILD)/trunk_selftest/stripped.log,CLOCK TRUNK FAIL [0-9]* nets)

# ------------------------------------------------------------ closure margins
MARGINS_REPORT ?= $(CHECKS_SIGNOFF)/report.json
MARGINS_CONFIG ?= signoff/dce.toml
MARGINS_RUN     = python3 scripts/check_margins.py --config $(MARGINS_CONFIG) --report

check-margins:
	$(MARGINS_RUN) $(MARGINS_REPORT)

# The good report passes. Bad reports: one hold figure at fast below the
# margin, one setup figure at slow missing, and a report cut short.
check-margins-selftest:
	mkdir -p $(CHECKS_BUILD)/margins_selftest
	$(MARGINS_RUN) tests/cases/margins_report.json > $(CHECKS_BUILD)/margins_selftest/good.log 2>&1 || \
	  { cat $(CHECKS_BUILD)/margins_selftest/good.log; echo "SELF-TEST FAIL: the check failed on the good report"; exit 1; }
	sed 's/\("hold_slack_bist_fast_1p32V_m40C_ns": \)[0-9.]*/\10.049/' tests/cases/margins_report.json \
	  > $(CHECKS_BUILD)/margins_selftest/low_hold.json
	$(call expect_failure,$(MARGINS_RUN) $(CHECKS_BUILD)/margins_selftest/low_hold.json,$(CHECKS_BUILD)/margins_selftest/low_hold.log,MARGIN FAIL hold bist fast_1p32V_m40C +0.0490 ns below +0.050 ns)
	grep -v '"setup_slack_shift_slow_1p08V_125C_ns"' tests/cases/margins_report.json \
	  > $(CHECKS_BUILD)/margins_selftest/no_setup.json
	$(call expect_failure,$(MARGINS_RUN) $(CHECKS_BUILD)/margins_selftest/no_setup.json,$(CHECKS_BUILD)/margins_selftest/no_setup.log,MARGINS FAIL setup shift: no slow corner figure .*)
	head -c 300 tests/cases/margins_report.json > $(CHECKS_BUILD)/margins_selftest/cut.json
	$(call expect_failure,$(MARGINS_RUN) $(CHECKS_BUILD)/margins_selftest/cut.json,$(CHECKS_BUILD)/margins_selftest/cut.log,MARGINS FAIL report .* unreadable: .*)

# ------------------------------------------------------------ TopMetal2 beside wide lines
# The kit's topmetal2 table with its recommended rule TM2.bR, and the same
# rule measured with every facing edge judged (scripts/check_topmetal2.py).
TOPMETAL2_GDS ?= $(CHECKS_RESULTS)/6_final.gds
TOPMETAL2_RUN  = python3 scripts/check_topmetal2.py

check-topmetal2:
	$(TOPMETAL2_RUN) --gds $(TOPMETAL2_GDS) --top dce --out $(CHECKS_BUILD)/topmetal2

# The good layout is one strap pair 5 um apart, the bad one the same pair
# 2 um apart (tests/cases/topmetal2_pairs.py); a missing layout fails too.
check-topmetal2-selftest:
	rm -rf $(CHECKS_BUILD)/topmetal2_selftest
	mkdir -p $(CHECKS_BUILD)/topmetal2_selftest
	python3 tests/cases/topmetal2_pairs.py $(CHECKS_BUILD)/topmetal2_selftest/good.gds 5.0
	python3 tests/cases/topmetal2_pairs.py $(CHECKS_BUILD)/topmetal2_selftest/close.gds 2.0
	$(TOPMETAL2_RUN) --gds $(CHECKS_BUILD)/topmetal2_selftest/good.gds --top pairs \
	  --out $(CHECKS_BUILD)/topmetal2_selftest/good > $(CHECKS_BUILD)/topmetal2_selftest/good.log 2>&1 || \
	  { cat $(CHECKS_BUILD)/topmetal2_selftest/good.log; echo "SELF-TEST FAIL: the check failed on the good layout"; exit 1; }
	$(call expect_failure,$(TOPMETAL2_RUN) --gds $(CHECKS_BUILD)/topmetal2_selftest/close.gds --top pairs \
	  --out $(CHECKS_BUILD)/topmetal2_selftest/close,$(CHECKS_BUILD)/topmetal2_selftest/close.log,.*TM2.bR: [1-9][0-9]* markers at .*)
	$(call expect_failure,$(TOPMETAL2_RUN) --gds $(CHECKS_BUILD)/topmetal2_selftest/missing.gds --top pairs \
	  --out $(CHECKS_BUILD)/topmetal2_selftest/missing,$(CHECKS_BUILD)/topmetal2_selftest/missing.log,TOPMETAL2 FAIL layout .* is missing)

# ------------------------------------------------------------ floorplan check
# The bad database is a copy of the placed one with a TopMetal2 line drawn
# 2 um beside a wide strap (tests/cases/topmetal2_close_strap.tcl).
check-floorplan-selftest: $(PLACED_ODB)
	mkdir -p $(CHECKS_BUILD)/floorplan_selftest
	CHECK_ODB=$(PLACED_ODB) CLOSE_STRAP_ODB=$(CHECKS_BUILD)/floorplan_selftest/close_strap.odb \
	  $(CHECKS_ROUTE) tests/cases/topmetal2_close_strap.tcl
	$(call expect_failure,CHECK_ODB=$(CHECKS_BUILD)/floorplan_selftest/close_strap.odb $(CHECKS_ROUTE) \
	  scripts/check_floorplan.tcl,$(CHECKS_BUILD)/floorplan_selftest/close_strap.log,FAIL TopMetal2: [1-9][0-9]* pairs of lines .*)
