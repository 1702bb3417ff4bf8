# DATAPATH UNIT BENCHES

UNIT_BUILD := $(BUILD)/datapath/unit
UNIT_THREADS ?= 2
UNIT_CASES := tests/cases/unit
UNIT_TAPS := 3 4 6

DATAPATH_SOURCES := rtl/awg_tables_pkg.sv rtl/awg_prefix_adder.sv rtl/awg_carry_save.sv \
    rtl/awg_interp.sv rtl/awg_accum.sv rtl/awg_sine_lane.sv rtl/awg_equalizer.sv
SINE_SOURCES := rtl/awg_tables_pkg.sv rtl/awg_prefix_adder.sv rtl/awg_carry_save.sv rtl/awg_sine_lane.sv

.PHONY: unit unit-lint unit-vectors unit-sine $(addprefix unit-chain-,$(UNIT_TAPS))

unit: unit-lint unit-sine $(addprefix unit-chain-,$(UNIT_TAPS)) ## lint the datapath units and run their benches against the model

unit-vectors: ## write the unit bench vectors from the model (CHECK=1 compares with the committed files)
	$(PYTHON) tests/cases/gen_unit.py $(if $(filter 1,$(CHECK)),--check)

# Package constants that one unit leaves to another are waived, nothing else
unit-lint:
	@mkdir -p $(UNIT_BUILD)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module awg_interp $(DATAPATH_SOURCES)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module awg_accum $(DATAPATH_SOURCES)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module awg_sine_lane $(DATAPATH_SOURCES)
	for taps in $(UNIT_TAPS) 5; do \
	    verilator --lint-only -Wall -Wno-UNUSEDPARAM -GEQ_TAPS=$$taps --top-module awg_equalizer $(DATAPATH_SOURCES) || exit 1; \
	done

unit-sine:
	@mkdir -p $(UNIT_BUILD)/sine
	verilator --binary --timing -j $(UNIT_THREADS) -Wno-fatal --top-module awg_sine_lane_tb \
	    --Mdir $(UNIT_BUILD)/sine -o awg_sine_lane_tb $(SINE_SOURCES) tb/unit/awg_sine_lane_tb.sv \
	    > $(UNIT_BUILD)/sine/build.log 2>&1 || { tail -20 $(UNIT_BUILD)/sine/build.log; exit 1; }
	test -s $(UNIT_CASES)/sine_lane.expect
	$(UNIT_BUILD)/sine/awg_sine_lane_tb +expect=$(UNIT_CASES)/sine_lane.expect | tee $(UNIT_BUILD)/sine/run.log
	grep -q '^BENCH PASS' $(UNIT_BUILD)/sine/run.log

# One build for each equalizer size, then every case written for that size
$(addprefix unit-chain-,$(UNIT_TAPS)): unit-chain-%:
	@mkdir -p $(UNIT_BUILD)/taps$*
	verilator --binary --timing -j $(UNIT_THREADS) -Wno-fatal -GEQ_TAPS=$* --top-module awg_datapath_tb \
	    --Mdir $(UNIT_BUILD)/taps$* -o awg_datapath_tb $(DATAPATH_SOURCES) tb/unit/awg_datapath_tb.sv \
	    > $(UNIT_BUILD)/taps$*/build.log 2>&1 || { tail -20 $(UNIT_BUILD)/taps$*/build.log; exit 1; }
	@cases="$(basename $(wildcard $(UNIT_CASES)/chain_*_taps$*.stim))"; \
	test -n "$$cases" || { echo "unit: no chain cases for EQ_TAPS=$*"; exit 1; }; \
	for case in $$cases; do \
	    $(UNIT_BUILD)/taps$*/awg_datapath_tb +case=$$case > $(UNIT_BUILD)/taps$*/run.log; \
	    grep -v '^-' $(UNIT_BUILD)/taps$*/run.log; \
	    grep -q '^BENCH PASS' $(UNIT_BUILD)/taps$*/run.log || exit 1; \
	done
