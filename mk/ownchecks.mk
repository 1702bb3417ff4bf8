# PROJECT CHECKS BEYOND SIGN-OFF
# The final design is checked unless other paths are given, as in
# make own-checks OWN_STAGE=6_final.

OWN_DIR := $(BUILD)/ownchecks
OWN_FLOW_DIR ?= $(BUILD)/flow
OWN_STAGE ?= 7_eco
OWN_DB ?= $(OWN_FLOW_DIR)/$(OWN_STAGE).odb
OWN_NETLIST ?= $(OWN_FLOW_DIR)/$(OWN_STAGE).v
OWN_EXTRACTED = $(OWN_DIR)/$(basename $(notdir $(OWN_DB))).spef
OWN_SPEF ?= $(OWN_EXTRACTED)
OWN_FLOORPLAN_DB ?= $(OWN_FLOW_DIR)/scan_swap.odb
OWN_UTILIZATION_PCT ?= 54
OWN_THREADS ?= 2
OWN_DEF ?= $(OWN_FLOW_DIR)/$(OWN_STAGE).def
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
OWN_CHECKS := own-scan own-reset-rtl own-reset-netlist own-slvt own-clock own-outline own-utilization own-mux own-widths
OWN_TIMEOUT ?= 3600
OWN_OPENROAD := timeout $(OWN_TIMEOUT) openroad -no_init -no_splash -exit -threads $(OWN_THREADS)

.PHONY: own-checks own-checks-faults own-spef $(OWN_CHECKS)

own-checks: ## the project's own checks on the final design; fails on any miss
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "=== $$check"; \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "own-checks: $$check failed"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# CHECKS
own-scan: $(KIT_MODELS) ## scan shift through all 16 chains of OWN_NETLIST
	$(PYTHON) scripts/scan_shift_sim.py $(OWN_NETLIST) --out $(OWN_DIR)/scan

own-reset-rtl: $(KIT_MODELS) ## four-state reset check of the RTL
	$(PYTHON) scripts/reset_xcheck.py --out $(OWN_DIR)/reset_rtl $(RTL_FILES)

own-reset-netlist: $(KIT_MODELS) ## four-state reset check of OWN_NETLIST
	$(PYTHON) scripts/reset_xcheck.py --out $(OWN_DIR)/reset_netlist --netlist $(OWN_NETLIST)

# Sign-off's routing check passes wires that the technology's width table
# does not hold, and its drc draws a fifth of the die's windows, so the
# widths on M4 to M7 are judged over the whole die here.
own-widths: ## widths of every wire on M4 to M7 of OWN_DEF against the width table and the W.3 rules
	@test -f $(OWN_DEF) || { echo "own-widths: missing $(OWN_DEF)"; exit 1; }
	$(PYTHON) scripts/check_wire_widths.py $(OWN_DEF) $(TECH_LEF)

own-slvt: ## SLVT share of OWN_NETLIST
	$(PYTHON) scripts/check_slvt.py $(OWN_NETLIST)

own-clock: $(if $(filter $(OWN_EXTRACTED),$(OWN_SPEF)),own-spef) ## core_clk insertion delay and skew of OWN_DB at SS in F1 and F2
	CHECK_DB=$(OWN_DB) CHECK_SPEF=$(OWN_SPEF) $(OWN_OPENROAD) scripts/check_clock.tcl

own-outline: ## outline ratio of OWN_DB
	$(PYTHON) scripts/check_outline.py $(OWN_DB) --out $(OWN_DIR)/outline

own-utilization: ## starting utilization, on the first database with scan flops
	$(PYTHON) scripts/check_outline.py $(OWN_FLOORPLAN_DB) --utilization $(OWN_UTILIZATION_PCT) --out $(OWN_DIR)/outline

own-mux: ## the clock mux bench
	$(MAKE) --no-print-directory mux-bench

# PARASITICS
# Unless a SPEF is given, the database is extracted here with the kit's one
# set of rules. The flow's stages are never made from these targets, so a
# missing database fails the check instead of starting the flow.
own-spef:
	@test -f $(OWN_DB) || { echo "own-spef: missing $(OWN_DB)"; exit 1; }
	@if [ ! -f $(OWN_EXTRACTED) ] || [ $(OWN_DB) -nt $(OWN_EXTRACTED) ]; then \
	    mkdir -p $(OWN_DIR); \
	    { echo 'read_db $(OWN_DB)'; \
	      echo 'define_process_corner -ext_model_index 0 X'; \
	      echo 'extract_parasitics -ext_model_file $(PLATFORM_DIR)/rcx_patterns.rules'; \
	      echo 'write_spef $(OWN_EXTRACTED).tmp'; \
	    } > $(OWN_DIR)/extract.tcl; \
	    echo "own-spef: extracting $(OWN_DB)"; \
	    $(OWN_OPENROAD) -log $(OWN_DIR)/extract.log $(OWN_DIR)/extract.tcl > /dev/null \
	        || { tail -20 $(OWN_DIR)/extract.log; exit 1; }; \
	    mv $(OWN_EXTRACTED).tmp $(OWN_EXTRACTED); \
	fi

# FAULTS
# Each check is given one bad input, made here from the final design, and
# must fail on it for the reason that the fault was made for.
OWN_FAULTS := $(OWN_DIR)/faults
OWN_FAULT_CHECKS := own-fault-scan own-fault-reset own-fault-slvt own-fault-clock own-fault-outline own-fault-mux \
  own-fault-widths

.PHONY: $(OWN_FAULT_CHECKS)

own-checks-faults: ## each check on one bad input; passes only if every check fails on it
	@passed=0; failed=0; \
	for check in $(OWN_FAULT_CHECKS); do \
	    echo "=== $$check"; \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "own-checks-faults: $$check was not caught"; fi; \
	done; \
	echo "own-checks-faults: $$passed caught, $$failed not caught"; \
	test $$failed -eq 0

# The first scan flop in the netlist takes its scan input from a tie.
own-fault-scan: $(KIT_MODELS)
	mkdir -p $(OWN_FAULTS)
	perl -0pe 's/\.SI\(\s*[^()\s]+\s*\)/.SI(1'"'"'b0)/' $(OWN_NETLIST) > $(OWN_FAULTS)/broken_chain.v
	! cmp -s $(OWN_FAULTS)/broken_chain.v $(OWN_NETLIST)
	! $(PYTHON) scripts/scan_shift_sim.py $(OWN_FAULTS)/broken_chain.v --out $(OWN_FAULTS)/scan > $(OWN_FAULTS)/scan.log 2>&1
	grep -E 'chain [0-9]+ is tied to 0' $(OWN_FAULTS)/scan.log

# dac_valid loses its driver.
own-fault-reset: $(KIT_MODELS)
	mkdir -p $(OWN_FAULTS)
	perl -0pe 's/\(\s*dac_valid\s*\)/(dac_valid_cut)/' $(OWN_NETLIST) > $(OWN_FAULTS)/x_output.v
	! cmp -s $(OWN_FAULTS)/x_output.v $(OWN_NETLIST)
	! $(PYTHON) scripts/reset_xcheck.py --out $(OWN_FAULTS)/reset --netlist $(OWN_FAULTS)/x_output.v > $(OWN_FAULTS)/reset.log 2>&1
	grep -m 3 -E 'unknown: dac_valid' $(OWN_FAULTS)/reset.log

# Every LVT and RVT cell becomes SLVT.
own-fault-slvt:
	mkdir -p $(OWN_FAULTS)
	sed -E 's/_ASAP7_75t_(R|L)\b/_ASAP7_75t_SL/g' $(OWN_NETLIST) > $(OWN_FAULTS)/slvt_heavy.v
	! $(PYTHON) scripts/check_slvt.py $(OWN_FAULTS)/slvt_heavy.v > $(OWN_FAULTS)/slvt.log 2>&1
	grep -E 'SLVT share' $(OWN_FAULTS)/slvt.log

# The clock net with the most register clock pins gets 2,000 times its
# wire resistance, so that those sinks arrive late.
own-fault-clock: $(if $(filter $(OWN_EXTRACTED),$(OWN_SPEF)),own-spef)
	mkdir -p $(OWN_FAULTS)
	awk 'NR == FNR { if (/^\*D_NET/) { net = $$2 } else if (/^\*I .*:CLK I/ && ++count[net] > most) { most = count[net]; target = net }; next } \
	     /^\*D_NET/ { inside = ($$2 == target) } \
	     inside && /^\*RES/ { resistance = 1 } \
	     /^\*END/ { resistance = 0 } \
	     resistance && NF == 4 { $$4 = $$4 * 2000 } \
	     { print }' $(OWN_SPEF) $(OWN_SPEF) > $(OWN_FAULTS)/skewed.spef
	! cmp -s $(OWN_FAULTS)/skewed.spef $(OWN_SPEF)
	! env CHECK_DB=$(OWN_DB) CHECK_SPEF=$(OWN_FAULTS)/skewed.spef $(OWN_OPENROAD) scripts/check_clock.tcl > $(OWN_FAULTS)/clock.log 2>&1
	grep -E 'misses the clock tree targets' $(OWN_FAULTS)/clock.log

# The die is made as tall as it is wide.
own-fault-outline:
	mkdir -p $(OWN_FAULTS)
	echo 'read_db $(OWN_DB)' > $(OWN_FAULTS)/write_def.tcl
	echo 'write_def $(OWN_FAULTS)/final.def' >> $(OWN_FAULTS)/write_def.tcl
	$(OWN_OPENROAD) $(OWN_FAULTS)/write_def.tcl > $(OWN_FAULTS)/write_def.log 2>&1
	awk '/^DIEAREA/ { $$8 = $$7 } { print }' $(OWN_FAULTS)/final.def > $(OWN_FAULTS)/square.def
	! cmp -s $(OWN_FAULTS)/square.def $(OWN_FAULTS)/final.def
	! $(PYTHON) scripts/check_outline.py $(OWN_FAULTS)/square.def > $(OWN_FAULTS)/outline.log 2>&1
	grep -E 'die .* ratio' $(OWN_FAULTS)/outline.log

# The mux's enables follow the select without the interlock, in a copy of
# its RTL.
own-fault-mux: $(KIT_MODELS)
	rm -rf $(OWN_FAULTS)/mux
	mkdir -p $(OWN_FAULTS)/mux
	cp --parents $(MUX_RTL) tb/awg_clock_mux_tb.sv $(OWN_FAULTS)/mux
	patch -s -d $(OWN_FAULTS)/mux -p1 < tests/faults/mux_no_interlock.patch
	iverilog -g2012 -o $(OWN_FAULTS)/mux/bench.vvp -s awg_clock_mux_tb \
	  $(addprefix $(OWN_FAULTS)/mux/,tb/awg_clock_mux_tb.sv $(MUX_RTL)) $(KIT_MODELS)
	vvp -n $(OWN_FAULTS)/mux/bench.vvp +seed=$(MUX_SEED) > $(OWN_FAULTS)/mux/bench.log 2>&1 || true
	grep -m 3 -E '^ERROR' $(OWN_FAULTS)/mux/bench.log
	grep -qx 'BENCH FAIL' $(OWN_FAULTS)/mux/bench.log

# The core_clk trunk's rule gets twice the width on M6 and M7.
own-fault-widths:
	mkdir -p $(OWN_FAULTS)
	awk '/^NONDEFAULTRULES/ { rules = 1 } /^END NONDEFAULTRULES/ { rules = 0 } \
	     rules && /^- / { trunk = ($$2 == "clock_trunk") } \
	     rules && trunk && /LAYER M[67] WIDTH/ { for (i = 1; i < NF; i++) if ($$i == "WIDTH") $$(i + 1) *= 2 } \
	     { print }' $(OWN_DEF) > $(OWN_FAULTS)/wide_trunk.def
	! cmp -s $(OWN_FAULTS)/wide_trunk.def $(OWN_DEF)
	! $(PYTHON) scripts/check_wire_widths.py $(OWN_FAULTS)/wide_trunk.def $(TECH_LEF) > $(OWN_FAULTS)/widths.log 2>&1
	grep -E 'core_clk M[67] ' $(OWN_FAULTS)/widths.log
	grep -E 'wire widths: FAIL' $(OWN_FAULTS)/widths.log
