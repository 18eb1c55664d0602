# ============================================================================
# periph.mk : guard CRC, signature polynomial and BIST fault tests
# ============================================================================

PDK_ROOT        ?= /opt/pdk
PERIPH_BUILD    := build/rtl-periph
PERIPH_CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
PERIPH_IVERILOG := iverilog -g2012

# ------------------------------------------------------------ BIST fault test sources
MBIST_TEST_RTL := rtl/dce_pkg.sv rtl/dce_mbist_pkg.sv rtl/dce_clock_gate.sv \
                  rtl/dce_sram_2p.sv rtl/dce_sram_1p.sv rtl/dce_mbist_collar.sv \
                  rtl/dce_mbist.sv rtl/dce_bitmap.sv
MBIST_TEST_TB  := tests/mbist/fault_sram_2p.sv tests/mbist/fault_sram_1p.sv \
                  tests/mbist/mbist_fault_tb.sv
MBIST_MACRO    := mbist_fault_tb.g_narrow[%d].u_sram.u_macro
MBIST_BITMAP   := mbist_fault_tb.u_bitmap.g_macro[%d].u_sram.u_macro

# One case a line: name, then plusargs. expect_fail is the mask of macros 13..0.
define MBIST_CASES
fault_free +expect_fail=0
stuck0_stripe1_slice1 +fault_path=$(shell printf '$(MBIST_MACRO)' 5) +fault_kind=stuck +fault_addr=300 +fault_bit=17 +fault_value=0 +expect_fail=0020
coupling_reorder_slice1 +fault_path=$(shell printf '$(MBIST_MACRO)' 9) +fault_kind=coupling +fault_aggressor=200 +fault_addr=100 +fault_bit=3 +fault_value=1 +expect_fail=0200
stuck1_bitmap0 +fault_path=$(shell printf '$(MBIST_BITMAP)' 0) +fault_kind=stuck +fault_addr=0 +fault_bit=0 +fault_value=1 +expect_fail=1000
coupling_bitmap1 +fault_path=$(shell printf '$(MBIST_BITMAP)' 1) +fault_kind=coupling +fault_aggressor=10 +fault_addr=400 +fault_bit=63 +fault_value=0 +expect_fail=2000
endef
export MBIST_CASES

.PHONY: test-crc test-primitive test-bist-fault test-bist-compare-negative test-apb

# ------------------------------------------------------------ guard CRC
test-crc:
	mkdir -p $(PERIPH_BUILD)/crc
	$(PERIPH_IVERILOG) -o $(PERIPH_BUILD)/crc/sim -s crc16_tb rtl/dce_crc16.sv tests/crc/crc16_tb.sv
	vvp -n $(PERIPH_BUILD)/crc/sim > $(PERIPH_BUILD)/crc/sim.log
	cat $(PERIPH_BUILD)/crc/sim.log
	grep -q '^CRC16 TEST PASS' $(PERIPH_BUILD)/crc/sim.log

# ------------------------------------------------------------ signature polynomials
test-primitive:
	python3 tests/mbist/check_primitive.py rtl/dce_mbist_pkg.sv

# ------------------------------------------------------------ BIST fault detection
# The committed package must equal a fresh one from its generator.
test-bist-fault:
	mkdir -p $(PERIPH_BUILD)/mbist
	python3 model/mbist_signatures.py $(PERIPH_BUILD)/mbist/dce_mbist_pkg.sv
	cmp $(PERIPH_BUILD)/mbist/dce_mbist_pkg.sv rtl/dce_mbist_pkg.sv
	$(PERIPH_IVERILOG) -I tests/mbist -o $(PERIPH_BUILD)/mbist/sim -s mbist_fault_tb \
	    $(MBIST_TEST_RTL) $(MBIST_TEST_TB) \
	    $(PERIPH_CELLS)/sg13g2_stdcell.v $(PERIPH_CELLS)/sg13g2_udp.v 2> $(PERIPH_BUILD)/mbist/compile.log
	echo "$$MBIST_CASES" | while read -r name args; do \
	    vvp -n $(PERIPH_BUILD)/mbist/sim $$args > $(PERIPH_BUILD)/mbist/$$name.log; \
	    result=$$(grep -m1 '^BIST FAULT TEST' $(PERIPH_BUILD)/mbist/$$name.log); \
	    echo "$$name: $$result"; \
	    grep -q '^BIST FAULT TEST PASS' $(PERIPH_BUILD)/mbist/$$name.log || exit 1; \
	done

# ------------------------------------------------------------ signature compare timing, bad input
# With a one-cycle drain the signatures still change just before macro_fail
# loads the compare, and the bench's check of the two-cycle path must fail.
MBIST_SHORT_DRAIN := $(PERIPH_BUILD)/mbist-short-drain

test-bist-compare-negative:
	mkdir -p $(MBIST_SHORT_DRAIN)
	sed "s/DRAIN_CYCLES = 4'd8;/DRAIN_CYCLES = 4'd1;/" rtl/dce_mbist.sv > $(MBIST_SHORT_DRAIN)/dce_mbist.sv
	grep -q "DRAIN_CYCLES = 4'd1;" $(MBIST_SHORT_DRAIN)/dce_mbist.sv
	$(PERIPH_IVERILOG) -I tests/mbist -o $(MBIST_SHORT_DRAIN)/sim -s mbist_fault_tb \
	    $(filter-out rtl/dce_mbist.sv,$(MBIST_TEST_RTL)) $(MBIST_SHORT_DRAIN)/dce_mbist.sv $(MBIST_TEST_TB) \
	    $(PERIPH_CELLS)/sg13g2_stdcell.v $(PERIPH_CELLS)/sg13g2_udp.v 2> $(MBIST_SHORT_DRAIN)/compile.log
	vvp -n $(MBIST_SHORT_DRAIN)/sim +expect_fail=0 > $(MBIST_SHORT_DRAIN)/sim.log || true
	grep -m1 '^FAIL signature changed' $(MBIST_SHORT_DRAIN)/sim.log

# ------------------------------------------------------------ APB crossing under resets
APB_TEST_SRC := rtl/dce_pkg.sv rtl/dce_mbist_pkg.sv rtl/dce_clock_gate.sv rtl/dce_clock_mux.sv rtl/dce_sync.sv \
                rtl/dce_reset_sync.sv rtl/dce_sram_1p.sv \
                rtl/dce_mbist_collar.sv rtl/dce_bitmap.sv rtl/dce_apb_bridge.sv rtl/dce_regs.sv \
                tests/apb/apb_bridge_tb.sv
PERIPH_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

test-apb:
	mkdir -p $(PERIPH_BUILD)/apb
	$(PERIPH_IVERILOG) -DFUNCTIONAL -o $(PERIPH_BUILD)/apb/sim -s apb_bridge_tb $(APB_TEST_SRC) \
	    $(PERIPH_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(PERIPH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(PERIPH_CELLS)/sg13g2_stdcell.v $(PERIPH_CELLS)/sg13g2_udp.v 2> $(PERIPH_BUILD)/apb/compile.log
	vvp -n $(PERIPH_BUILD)/apb/sim > $(PERIPH_BUILD)/apb/sim.log
	tail -n 3 $(PERIPH_BUILD)/apb/sim.log
	grep -q '^APB BRIDGE TEST PASS' $(PERIPH_BUILD)/apb/sim.log
