# ============================================================================
# Makefile : survivor proofs with their self-tests
# ============================================================================

# Run from the repository root: make -C tests/formal. Each target copies
# rtl/ into its own build folder and mutates the copy there.

ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/formal
HERE   := $(abspath .)
SBY    := sby -f
PDR    := read_aiger model/design_aiger.aig; fold; strash; &get; &scl; &lcorr; &scorr; &put; pdr

.PHONY: all prove selftest survivor-16 survivor-27 survivor-97 table-27 bist-apart engine-idle \
        bridge-bus survivor-16-bad survivor-27-bad survivor-97-bad bist-apart-bad engine-idle-bad \
        bridge-bus-bad

all: prove selftest

prove: survivor-16 bist-apart survivor-27 table-27 survivor-97 engine-idle bridge-bus

selftest: survivor-16-bad bist-apart-bad survivor-27-bad survivor-97-bad engine-idle-bad bridge-bus-bad

# ------------------------------------------------------------ helpers
# Arguments: folder, sby file.
define prepare
	rm -rf $(BUILD)/$(1)
	mkdir -p $(BUILD)/$(1)/mutants/prove $(BUILD)/$(1)/mutants/bad $(BUILD)/$(1)/formal
	cp -r $(ROOT)/rtl $(BUILD)/$(1)/rtl
	cp $(HERE)/*.sv $(HERE)/*.v $(HERE)/*.py $(HERE)/*.sby $(BUILD)/$(1)/formal/
	cp $(HERE)/$(2) $(BUILD)/$(1)/
endef

# Arguments: folder, source file, line, text, survivor's text, bad text.
define mutants
	cd $(BUILD)/$(1) && python3 formal/mutate.py $(2) $(3) "$(4)" "$(5)" \
	  mutants/prove/$(basename $(notdir $(2)))_mutant.sv
	cd $(BUILD)/$(1) && python3 formal/mutate.py $(2) $(3) "$(4)" "$(6)" \
	  mutants/bad/$(basename $(notdir $(2)))_mutant.sv
endef

# A self-test passes when the run fails and names a failed assertion or a
# failed output. Arguments: folder, command, log.
define expect_failure
	cd $(BUILD)/$(1) && if $(2) > $(3) 2>&1; then cat $(3); echo "SELF-TEST FAIL: the proof passed on a bad mutant"; exit 1; fi
	grep -m1 -E 'failed assertion|was asserted in frame' $(BUILD)/$(1)/$(3) \
	  || { tail -20 $(BUILD)/$(1)/$(3); echo "SELF-TEST FAIL: no counterexample"; exit 1; }
endef

# ------------------------------------------------------------ survivor 16
# u_stripe_bank1.read_en with acc_xor stuck at 1. Bad: stuck at 0.

survivor-16:
	$(call prepare,16,survivor_16.sby)
	$(call mutants,16,rtl/dce_stripe_bank.sv,51,(acc_valid & acc_xor),(acc_valid & 1'b1),(acc_valid & 1'b0))
	cd $(BUILD)/16 && $(SBY) survivor_16.sby prove
	cd $(BUILD)/16/survivor_16_prove && yosys-abc -c '$(PDR)' | tee pdr.log
	grep -q '^Property proved' $(BUILD)/16/survivor_16_prove/pdr.log

survivor-16-bad:
	$(call prepare,16_bad,survivor_16.sby)
	$(call mutants,16_bad,rtl/dce_stripe_bank.sv,51,(acc_valid & acc_xor),(acc_valid & 1'b1),(acc_valid & 1'b0))
	cd $(BUILD)/16_bad && $(SBY) survivor_16.sby bad > bad_model.log 2>&1 || true
	cd $(BUILD)/16_bad/survivor_16_bad && yosys-abc -c '$(PDR)' > pdr.log 2>&1
	if grep -q '^Property proved' $(BUILD)/16_bad/survivor_16_bad/pdr.log; then \
	  echo "SELF-TEST FAIL: the proof passed on a bad mutant"; exit 1; fi
	grep -m1 'was asserted in frame' $(BUILD)/16_bad/survivor_16_bad/pdr.log \
	  || { tail -20 $(BUILD)/16_bad/survivor_16_bad/pdr.log; echo "SELF-TEST FAIL: no counterexample"; exit 1; }
	$(call expect_failure,16_bad,$(SBY) survivor_16.sby trace,trace.log)

# The assumption of survivor 16. The bad sweep sets BIST_READY without the
# drain.
bist-apart:
	$(call prepare,apart,bist_apart.sby)
	cd $(BUILD)/apart && $(SBY) bist_apart.sby prove

bist-apart-bad:
	$(call prepare,apart_bad,bist_apart.sby)
	cd $(BUILD)/apart_bad && python3 formal/mutate.py rtl/dce_sweep.sv 230 "= flushed;" "= bist_mode;" \
	  mutants/bad/dce_sweep_mutant.sv
	$(call expect_failure,apart_bad,$(SBY) bist_apart.sby bad,bad.log)

# ------------------------------------------------------------ survivor 27
# u_src_ingress.discarding with head_drop stuck at 0. Bad: stuck at 1.
survivor-27:
	$(call prepare,27,survivor_27.sby)
	$(call mutants,27,rtl/dce_src_ingress.sv,283,~head_drop,~1'b0,~1'b1)
	cd $(BUILD)/27 && $(SBY) survivor_27.sby prove

survivor-27-bad:
	$(call prepare,27_bad,survivor_27.sby)
	$(call mutants,27_bad,rtl/dce_src_ingress.sv,283,~head_drop,~1'b0,~1'b1)
	$(call expect_failure,27_bad,$(SBY) survivor_27.sby bad,bad.log)

# The table takes done_good only with done_valid.
table-27:
	$(call prepare,27_table,survivor_27_table.sby)
	cd $(BUILD)/27_table && $(SBY) survivor_27_table.sby prove
	$(call expect_failure,27_table,$(SBY) survivor_27_table.sby bad,bad.log)

# ------------------------------------------------------------ survivor 97
# u_regs.bus_error with bus_valid stuck at 1. Bad: stuck at 0.
survivor-97:
	$(call prepare,97,survivor_97.sby)
	$(call mutants,97,rtl/dce_regs.sv,470,bus_valid & access_error,1'b1 & access_error,1'b0 & access_error)
	cd $(BUILD)/97 && $(SBY) survivor_97.sby prove

survivor-97-bad:
	$(call prepare,97_bad,survivor_97.sby)
	$(call mutants,97_bad,rtl/dce_regs.sv,470,bus_valid & access_error,1'b1 & access_error,1'b0 & access_error)
	$(call expect_failure,97_bad,$(SBY) survivor_97.sby bad,bad.log)

# The assumptions of survivor 97, on the units that drive them.
engine-idle:
	$(call prepare,engine,engine_idle.sby)
	cd $(BUILD)/engine && $(SBY) engine_idle.sby clone
	cd $(BUILD)/engine && $(SBY) engine_idle.sby clear
	cd $(BUILD)/engine && $(SBY) engine_idle.sby bist

engine-idle-bad:
	$(call prepare,engine_bad,engine_idle.sby)
	$(call expect_failure,engine_bad,$(SBY) engine_idle.sby clone_bad,clone_bad.log)
	$(call expect_failure,engine_bad,$(SBY) engine_idle.sby clear_bad,clear_bad.log)
	$(call expect_failure,engine_bad,$(SBY) engine_idle.sby bist_bad,bist_bad.log)

# The bad bridge accepts while busy.
bridge-bus:
	$(call prepare,bridge,bridge_bus.sby)
	cd $(BUILD)/bridge && $(SBY) bridge_bus.sby prove

bridge-bus-bad:
	$(call prepare,bridge_bad,bridge_bus.sby)
	cd $(BUILD)/bridge_bad && python3 formal/mutate.py rtl/dce_apb_bridge.sv 216 "~busy & armed" "1'b1 & armed" \
	  mutants/bad/dce_apb_bridge_mutant.sv
	$(call expect_failure,bridge_bad,$(SBY) bridge_bus.sby bad,bad.log)
