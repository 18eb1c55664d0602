# ============================================================================
# Makefile : Troutdale-DCE build, test and sign-off targets
# ============================================================================

SHELL      := /bin/bash
CONFIG     := signoff/dce.toml
JOBS       ?= 8
export NUM_CORES ?= 8

.PHONY: all test ci-function ci-flow ci-early signoff model views clean

all: test

# ------------------------------------------------------------ fragments
include mk/periph.mk
include mk/bench.mk
include model/model.mk
include flow/flow.mk
include mk/checks.mk
include flow/backend.mk
include mk/handoff.mk

# ------------------------------------------------------------ continuous integration
test: ci-function own-tests ci-flow ci-early

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/ci/function

own-tests: test-crc test-primitive test-bist-fault test-bist-compare-negative test-apb test-model test-formal \
           check-topmetal2-selftest

ci-flow: place-ci check-floorplan check-floorplan-selftest

ci-early:
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(JOBS) --out build/ci/early

# ------------------------------------------------------------ sign-off
# The whole flow from a clean checkout, the command, then the own checks and
# the hand-off views. Every own check runs even when the command fails, and
# the target fails when any of them does.
signoff: finish
	status=0; \
	signoff run $(CONFIG) -j $(JOBS) --record --out build/signoff/dce || status=1; \
	$(MAKE) -k check-floorplan check-scan check-four-state check-clock check-em check-trunk check-margins \
	  check-topmetal2 || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) -k views-readback views-compare || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/ci build/signoff
