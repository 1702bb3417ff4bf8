# RESET SPLIT-EDGE BENCH

SPLIT_DIR := $(BUILD)/split
SPLIT_THREADS ?= 4
SPLIT_SEED ?= 1
SPLIT_TESTS := hresetn_apply hresetn_apply_at_once s_aresetn_block core_rst_n_access core_rst_n_response
SPLIT_RTL ?= $(BENCH_RTL)
SPLIT_KIT_MODELS ?= $(KIT_MODELS)
SPLIT_SRAMS ?= $(BENCH_SRAMS)
SPLIT_BIN := $(SPLIT_DIR)/obj/awg_reset_split_tb

.PHONY: split-bench split-sources

# The source list is kept in a file that changes only with the list, so that
# pointing SPLIT_RTL at another tree rebuilds the bench even where its files are older.
split-sources:
	@mkdir -p $(SPLIT_DIR)
	@echo "$(abspath $(SPLIT_RTL))" | cmp -s - $(SPLIT_DIR)/sources.txt || echo "$(abspath $(SPLIT_RTL))" > $(SPLIT_DIR)/sources.txt

$(SPLIT_DIR)/sources.txt: split-sources

$(SPLIT_BIN): tb/awg_reset_split_tb.sv $(SPLIT_RTL) $(SPLIT_SRAMS) $(SPLIT_KIT_MODELS) $(SPLIT_DIR)/sources.txt mk/split.mk
	mkdir -p $(SPLIT_DIR)/obj
	verilator --binary --timing -j $(SPLIT_THREADS) --top-module awg_reset_split_tb --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	    --Mdir $(SPLIT_DIR)/obj -o awg_reset_split_tb \
	    $(SPLIT_KIT_MODELS) $(SPLIT_SRAMS) $(SPLIT_RTL) tb/awg_reset_split_tb.sv > $(SPLIT_DIR)/build.log 2>&1 \
	    || { tail -30 $(SPLIT_DIR)/build.log; exit 1; }

# A test passes when its last line, before Verilator's own closing report, is
# PASS and its name, and it printed no FAIL line.
split-bench: $(SPLIT_BIN) ## resets asserted just before an edge that two registers see apart; fails on any failure
	@failed=0; \
	for test in $(SPLIT_TESTS); do \
	    log=$(SPLIT_DIR)/$$test.log; \
	    start=$$(date +%s%N); \
	    $(SPLIT_BIN) +verilator+seed+$(SPLIT_SEED) +verilator+rand+reset+2 +test=$$test > $$log 2>&1; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    grep -E "^($$test:|FAIL )" $$log; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "PASS $$test" ] && ! grep -q '^FAIL ' $$log; then \
	        echo "split: $$test passed in $$milliseconds ms"; \
	    else \
	        echo "split: $$test FAILED in $$milliseconds ms (see $$log)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0
