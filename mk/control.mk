# STREAM, FILL, PLAYBACK MEMORY AND SEQUENCER

CONTROL_BUILD := $(BUILD)/control
CONTROL_THREADS ?= 2
CONTROL_KIT_SRAMS := $(PLATFORM_DIR)/verilog/fakeram_256x64.v $(PLATFORM_DIR)/verilog/fakeram7_256x32.v
CONTROL_BENCHES := awg_stream_rx_tb awg_fill_tb awg_sequencer_tb awg_control_tb

awg_stream_rx_tb_SOURCES := rtl/awg_sync.sv rtl/awg_reset_sync.sv rtl/awg_stream_rx.sv
awg_fill_tb_SOURCES := rtl/awg_fill.sv
awg_sequencer_tb_SOURCES := tb/unit/awg_sram_models.sv rtl/awg_sram_256x64.sv rtl/awg_sram_256x32.sv \
    rtl/awg_playback_mem.sv rtl/awg_sequencer.sv
awg_control_tb_SOURCES := tb/unit/awg_sram_models.sv rtl/awg_sync.sv rtl/awg_reset_sync.sv \
    rtl/awg_stream_rx.sv rtl/awg_fill.sv rtl/awg_sram_256x64.sv rtl/awg_sram_256x32.sv \
    rtl/awg_playback_mem.sv rtl/awg_sequencer.sv

.PHONY: control-unit control-lint $(addprefix control-,$(CONTROL_BENCHES))

control-unit: control-lint $(addprefix control-,$(CONTROL_BENCHES)) ## lint and run the stream, fill and sequencer unit benches

# The kit SRAM models are plain Verilog with specify blocks, so their own warnings are waived
control-lint:
	@mkdir -p $(CONTROL_BUILD)
	printf '`verilator_config\nlint_off -file "$(PLATFORM_DIR)/verilog/*"\n' > $(CONTROL_BUILD)/kit.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN $(CONTROL_BUILD)/kit.vlt $(CONTROL_KIT_SRAMS) \
	    rtl/awg_sync.sv rtl/awg_stream_rx.sv --top-module awg_stream_rx
	verilator --lint-only -Wall rtl/awg_fill.sv --top-module awg_fill
	verilator --lint-only -Wall -Wno-SPECIFYIGN $(CONTROL_BUILD)/kit.vlt $(CONTROL_KIT_SRAMS) \
	    rtl/awg_sram_256x64.sv rtl/awg_playback_mem.sv --top-module awg_playback_mem
	verilator --lint-only -Wall -Wno-SPECIFYIGN $(CONTROL_BUILD)/kit.vlt $(CONTROL_KIT_SRAMS) \
	    rtl/awg_sram_256x32.sv rtl/awg_sequencer.sv --top-module awg_sequencer

# Each bench prints BENCH PASS or BENCH FAIL, and only a PASS line passes
$(addprefix control-,$(CONTROL_BENCHES)): control-%:
	@mkdir -p $(CONTROL_BUILD)/$*
	verilator --binary --timing -j $(CONTROL_THREADS) -Wno-fatal --top-module $* \
	    --Mdir $(CONTROL_BUILD)/$* -o $* $($*_SOURCES) tb/unit/$*.sv > $(CONTROL_BUILD)/$*/build.log 2>&1 \
	    || { tail -20 $(CONTROL_BUILD)/$*/build.log; exit 1; }
	$(CONTROL_BUILD)/$*/$* +verilator+seed+1 +verilator+rand+reset+2 | tee $(CONTROL_BUILD)/$*/run.log
	grep -q '^BENCH PASS' $(CONTROL_BUILD)/$*/run.log
