# ============================================================================
# bench.mk : testbench cases and reference model test
# ============================================================================

PYTHON ?= python3

.PHONY: cases test-model test-formal

# Regenerate the bench's inputs and expected outputs from the reference model
cases:
	$(PYTHON) model/dce_model.py --cases tests/cases

test-model:
	$(PYTHON) -m unittest discover -s tests/model -p 'test_*.py' -v

# ------------------------------------------------------------ signature read checks, bad input
# Each variant breaks the BIST signature read in a copy of the RTL, and the
# named bench run must end in BENCH FAIL with the message given. The copy
# without a change must pass both runs first, because the kit's cell models
# stand in for those of the sign-off bench. It builds the bench once a
# variant, so it runs outside CI.
SIGNATURE_NEGATIVE := build/bench-negative
DESIGN_RTL         := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_SRAM         := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS       := $(addprefix $(BENCH_SRAM)/,RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                      RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                      RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
                      $(PERIPH_CELLS)/sg13g2_stdcell.v $(PERIPH_CELLS)/sg13g2_udp.v
BENCH_VERILATOR    := verilator --binary -j $(NUM_CORES) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
                      -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                      -Wno-SPECIFYIGN -DFUNCTIONAL --x-initial unique --x-assign unique \
                      --top-module dce_tb -o bench

# One variant a line: name, file, sed script, run and message, separated by @
define SIGNATURE_READ_CASES
group_late@dce_mbist.sv@s/\.enable  (sig_load),/.enable  (word_load),/@bist@BIST_SIG word [0-9]+ in cycle
group_late_answer_kept@dce_mbist.sv@s/sig_word <= group_word\[sig_index\[3:2\]\];/sig_word <= group_source[sig_index[3:2]][sig_index[1:0]];/@bist@during the March: BIST_SIG word [0-9]+ in cycle
read_late@dce_regs.sv@s/= signature_read;/= signature_wait[0];/;s/logic \[1:0\]  signature_wait;/logic [2:0]  signature_wait;/;s/2'b00;/3'b000;/;s/{signature_wait\[0\], signature_read}/{signature_wait[1:0], signature_read}/;s/signature_wait\[1\]/signature_wait[2]/g@bist@answered at pclk edge
index_swapped@dce_regs.sv@s/bist_sig_index = bus_addr\[5:2\];/bist_sig_index = {bus_addr[3:2], bus_addr[5:4]};/@bist@BIST_SIG word [0-9]+ in cycle
answer_early@dce_regs.sv@s/| signature_wait\[1\];/| signature_wait[0];/;s/if (signature_wait\[1\]) begin/if (signature_wait[0]) begin/@reset@answered at pclk edge
answer_late@dce_regs.sv@s/logic \[1:0\]  signature_wait;/logic [2:0]  signature_wait;/;s/2'b00;/3'b000;/;s/{signature_wait\[0\], signature_read}/{signature_wait[1:0], signature_read}/;s/signature_wait\[1\]/signature_wait[2]/g@reset@answered at pclk edge
endef
export SIGNATURE_READ_CASES

.PHONY: test-bist-read-negative

test-bist-read-negative:
	rm -rf $(SIGNATURE_NEGATIVE)/unchanged
	mkdir -p $(SIGNATURE_NEGATIVE)/unchanged
	$(BENCH_VERILATOR) --Mdir $(SIGNATURE_NEGATIVE)/unchanged/obj -Irtl $(BENCH_MODELS) $(DESIGN_RTL) \
	    tb/dce_tb.sv > $(SIGNATURE_NEGATIVE)/unchanged/build.log 2>&1
	for run in bist reset; do \
	    $(SIGNATURE_NEGATIVE)/unchanged/obj/bench +test=$$run +period_ns=8 > $(SIGNATURE_NEGATIVE)/unchanged/$$run.log 2>&1; \
	    grep -q '^BENCH PASS' $(SIGNATURE_NEGATIVE)/unchanged/$$run.log || exit 1; \
	    echo "unchanged: test=$$run BENCH PASS"; \
	done
	echo "$$SIGNATURE_READ_CASES" | while IFS=@ read -r name file script run message; do \
	    dir=$(SIGNATURE_NEGATIVE)/$$name; \
	    rm -rf $$dir; \
	    mkdir -p $$dir/rtl; \
	    cp rtl/*.sv $$dir/rtl/; \
	    sed -e "$$script" rtl/$$file > $$dir/rtl/$$file; \
	    ! cmp -s rtl/$$file $$dir/rtl/$$file || exit 1; \
	    $(BENCH_VERILATOR) --Mdir $$dir/obj -I$$dir/rtl $(BENCH_MODELS) \
	        $(addprefix $$dir/,$(DESIGN_RTL)) tb/dce_tb.sv > $$dir/build.log 2>&1 || exit 1; \
	    $$dir/obj/bench +test=$$run +period_ns=8 > $$dir/run.log 2>&1; \
	    if grep -q '^BENCH PASS' $$dir/run.log || ! grep -Eq "$$message" $$dir/run.log; then \
	        echo "$$name: test=$$run did not fail with '$$message'"; \
	        exit 1; \
	    fi; \
	    echo "$$name: test=$$run $$(grep -Em1 "$$message" $$dir/run.log | cut -c1-160)"; \
	done

# ------------------------------------------------------------ survivor proofs
# Each mutant that the sign-off's draw leaves alive is proved to change no
# output (tests/formal), and each proof is shown to fail on a bad mutant.
test-formal:
	$(MAKE) -C tests/formal BUILD=$(CURDIR)/build/formal all
