# TOP-LEVEL TESTBENCH

BENCH_DIR := $(BUILD)/bench
BENCH_THREADS ?= 3
BENCH_SEED ?= 1
BENCH_PERIOD_NS := 0.888889
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_SOURCES := tb/awg_tb.sv $(wildcard tb/awg_tb_*.svh)
BENCH_SRAMS := $(BENCH_DIR)/fakeram_256x64.v $(BENCH_DIR)/fakeram7_256x32.v
BENCH_KIT_MODELS := $(BUILD)/kitsim/asap7_cells.v
BENCH_BIN := $(BENCH_DIR)/obj/awg_tb
BENCH_CASES := $(foreach run,$(BENCH_RUNS),$(addprefix tests/cases/$(run),.params.hex .stream.hex .expect.hex))

.PHONY: bench bench-one bench-build bench-cases bench-cases-check

bench-build: $(BENCH_BIN)

# The kit's SRAM models OR a write into the old word. The bench uses copies
# that replace it, and the pattern is checked so that a changed kit file fails.
$(BENCH_DIR)/%.v: $(PLATFORM_DIR)/verilog/%.v mk/bench.mk
	mkdir -p $(BENCH_DIR)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(BENCH_BIN): $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_SRAMS) $(BENCH_KIT_MODELS) mk/bench.mk
	mkdir -p $(BENCH_DIR)/obj
	verilator --binary --timing -j $(BENCH_THREADS) --top-module awg_tb --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique -Itb \
	    --Mdir $(BENCH_DIR)/obj -o awg_tb \
	    $(BENCH_KIT_MODELS) $(BENCH_SRAMS) $(BENCH_RTL) tb/awg_tb.sv > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

bench-cases: ## regenerate the testbench case files from the reference model
	$(PYTHON) tests/cases/gen_cases.py

bench-cases-check: ## fail if the committed case files differ from what the model gives now
	$(PYTHON) tests/cases/gen_cases.py --check

# A run passes when its last line, before Verilator's own closing report, is
# BENCH PASS and it printed no failure.
bench: $(BENCH_BIN) ## run every testbench run of design.json; fails on any failure
	@test -n "$(BENCH_RUNS)" || { echo "bench: no runs in design.json"; exit 1; }
	@for file in $(BENCH_CASES); do test -f $$file || { echo "bench: missing $$file"; exit 1; }; done
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/$$run.log; \
	    start=$$(date +%s%N); \
	    $(BENCH_BIN) +verilator+seed+$(BENCH_SEED) +verilator+rand+reset+2 \
	        +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "bench: $$run passed in $$milliseconds ms $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	    else \
	        echo "bench: $$run FAILED in $$milliseconds ms (see $$log)"; grep -m 5 'BENCH FAIL' $$log; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0

bench-one: $(BENCH_BIN) ## one testbench run, as in: make bench-one TEST=workload
	@test -n "$(TEST)" || { echo "bench-one: give TEST=name"; exit 1; }
	$(BENCH_BIN) +verilator+seed+$(BENCH_SEED) +verilator+rand+reset+2 \
	    +test=$(TEST) +period_ns=$(BENCH_PERIOD_NS) | tee $(BENCH_DIR)/$(TEST).log
	@test "$$(grep -v '^- ' $(BENCH_DIR)/$(TEST).log | tail -1)" = "BENCH PASS"
	@! grep -q 'BENCH FAIL' $(BENCH_DIR)/$(TEST).log
