# RTL FILE LIST AND LINT

RTL_FILES := \
	rtl/awg_tables_pkg.sv \
	rtl/awg_sync.sv \
	rtl/awg_reset_sync.sv \
	rtl/awg_clock_gate.sv \
	rtl/awg_clock_bypass.sv \
	rtl/awg_core_clock_mux.sv \
	rtl/awg_sram_256x64.sv \
	rtl/awg_sram_256x32.sv \
	rtl/awg_stream_rx.sv \
	rtl/awg_fill.sv \
	rtl/awg_playback_mem.sv \
	rtl/awg_sequencer.sv \
	rtl/awg_interp.sv \
	rtl/awg_prefix_adder.sv \
	rtl/awg_carry_save.sv \
	rtl/awg_accum.sv \
	rtl/awg_sine_lane.sv \
	rtl/awg_equalizer.sv \
	rtl/awg_regs.sv \
	rtl/awg_core_cfg.sv \
	rtl/awg_top.sv

SRAM_MODELS := \
	$(PLATFORM_DIR)/verilog/fakeram_256x64.v \
	$(PLATFORM_DIR)/verilog/fakeram7_256x32.v

LINT_DIR := $(BUILD)/top/lint

.PHONY: rtl-files lint
rtl-files: ## print the ordered RTL file list
	@for file in $(RTL_FILES); do echo $$file; done

# The kit and SRAM models are waived as a whole, so only the project's own files are judged.
# Their specify blocks warn while parsing, before the waiver applies, hence -Wno-SPECIFYIGN.
lint: $(KIT_MODELS) ## Verilator lint of the whole design with the kit and SRAM models
	@for file in $(RTL_FILES) $(SRAM_MODELS); do \
	    test -f $$file || { echo "lint: missing $$file"; exit 1; }; \
	done
	@for file in rtl/*.sv; do \
	    echo " $(RTL_FILES) " | grep -q " $$file " || { echo "lint: $$file is not in RTL_FILES"; exit 1; }; \
	done
	mkdir -p $(LINT_DIR)
	{ echo '`verilator_config'; \
	  echo 'lint_off -file "$(abspath $(KIT_MODELS))"'; \
	  echo 'lint_off -file "$(PLATFORM_DIR)/verilog/*"'; \
	} > $(LINT_DIR)/models.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN --top-module awg_top $(LINT_DIR)/models.vlt \
	    $(KIT_MODELS) $(SRAM_MODELS) $(RTL_FILES)

REGS_UNIT_DIR := $(BUILD)/top/regs_unit
REGS_UNIT_SOURCES := rtl/awg_sync.sv rtl/awg_reset_sync.sv rtl/awg_clock_gate.sv rtl/awg_regs.sv rtl/awg_core_cfg.sv

.PHONY: regs-unit
regs-unit: $(KIT_MODELS) ## unit bench of the register file and the core configuration
	mkdir -p $(REGS_UNIT_DIR)
	verilator --binary --timing -j 2 -Wno-fatal --top-module awg_regs_tb --Mdir $(REGS_UNIT_DIR) -o awg_regs_tb \
	    $(KIT_MODELS) $(REGS_UNIT_SOURCES) tb/unit/awg_regs_tb.sv > $(REGS_UNIT_DIR)/build.log 2>&1 \
	    || { tail -20 $(REGS_UNIT_DIR)/build.log; exit 1; }
	$(REGS_UNIT_DIR)/awg_regs_tb | tee $(REGS_UNIT_DIR)/run.log
	grep -q '^BENCH PASS' $(REGS_UNIT_DIR)/run.log && ! grep -q 'BENCH FAIL' $(REGS_UNIT_DIR)/run.log
