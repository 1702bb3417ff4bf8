# CLOCK TREE, ROUTING AND FINAL LAYOUT

include flow/backend_config.mk

# This file is read before flow.mk, so the stage folder is spelled out here.
STAGES := $(BUILD)/flow
CLOCK_DB ?= $(STAGES)/4_cts.odb

.PHONY: cts grt route final gds eco clock-report

cts: $(STAGES)/4_cts.odb ## clock trees, SRAM clock pins, setup and hold repair in F1, hold repair in S
grt: $(STAGES)/5_grt.odb ## global route with repair on its parasitics
route: $(STAGES)/5_route.odb ## detailed route
final: $(STAGES)/6_final.odb $(STAGES)/6_final.gds ## fill, final database, DEF, netlist and GDS
gds: $(STAGES)/6_final.gds ## GDS of the final layout
eco: $(STAGES)/7_eco.odb $(STAGES)/7_eco.gds $(STAGES)/7_eco.png ## a round on the routed database that sizes up drivers for slew and adds cells for the modes in ECO_CELL_MODES, then threshold swaps
# The report reads whatever database CLOCK_DB names and never rebuilds it,
# so that a look at a finished layout cannot restart the flow.
clock-report: ## insertion by segment and skew in F1 and F2 (CLOCK_DB picks the database)
	@test -f $(CLOCK_DB) || { echo "clock-report: no $(CLOCK_DB)"; exit 1; }
	for mode in F1 F2; do \
	  CLOCK_DB=$(CLOCK_DB) MODE=$$mode $(OPENROAD) -log $(basename $(CLOCK_DB))_clock_$$mode.log flow/clock_report.tcl > /dev/null \
	    || { tail -20 $(basename $(CLOCK_DB))_clock_$$mode.log; exit 1; }; \
	  cat $(basename $(CLOCK_DB))_clock_$$mode.txt; \
	done

# STAGE SETTINGS
SETTINGS_4_cts := CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_WIRE_LAYER \
  CLOCK_LAYERS SRAM_CLOCK_LEAD_PS SRAM_CLOCK_LEAD_MAX_PS SRAM_CLOCK_BUFFER LVT_FLOP_SLACK_PS SETUP_MARGIN_PS HOLD_MARGIN_PS TEST_HOLD_MARGIN_PS SIGNAL_TOP_LAYER DONT_USE_CELLS
SETTINGS_5_grt := CLOCK_LAYERS ROUTING_ADJUSTMENT GRT_CONGESTION_ITERATIONS SETUP_MARGIN_PS HOLD_MARGIN_PS SIGNAL_TOP_LAYER DONT_USE_CELLS \
  MAX_SLEW_PS PORT_SLEW_MARGIN_PCT PORT_DRIVER
SETTINGS_5_route := ROUTE_ITERATIONS SIGNAL_TOP_LAYER CLOCK_LAYERS
SETTINGS_6_final := FILL_CELLS
SETTINGS_7_eco_cells := ECO_CELL_MODES CLOCK_LAYERS SIGNAL_TOP_LAYER ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS \
  MAX_SLEW_PS ECO_SLEW_MARGIN_PCT ECO_DELAY_CELL ECO_ROUTE_ITERATIONS ECO_ROUTE_TRIES FILL_CELLS DONT_USE_CELLS
SETTINGS_7_eco := CLOCK_LAYERS SIGNAL_TOP_LAYER ECO_SETUP_MARGIN_PS ECO_MOVES DONT_USE_CELLS

# STAGES
# Each stage reads the database of the one before from $(STAGES) and writes
# its own beside it, with a log of the same name.
define run_stage
$(OPENROAD) -log $(basename $@).log $(1) > /dev/null || { tail -20 $(basename $@).log; exit 1; }
@grep -E "^(cts|grt|route|final|eco):" $(basename $@).log || true
endef

# The tree and the F1 repair come first, then a session in scan mode
# repairs the hold of paths between trees, which F1 sees as crossings.
$(STAGES)/4_cts.odb: flow/cts.tcl flow/hold_mode.tcl flow/common.tcl $(STAGES)/place.odb $(wildcard constraints/*.sdc) $(STAGES)/4_cts.settings
	$(call run_stage,flow/cts.tcl)
	HOLD_MODE=S HOLD_SDC=constraints/s_flow.sdc HOLD_INPUT=$(STAGES)/4_cts_f1.odb HOLD_OUTPUT=$@ $(OPENROAD) -log $(STAGES)/4_cts_s.log flow/hold_mode.tcl > /dev/null \
	  || { tail -20 $(STAGES)/4_cts_s.log; exit 1; }
	@grep -E "^hold:" $(STAGES)/4_cts_s.log

$(STAGES)/5_grt.odb: flow/grt.tcl flow/common.tcl $(STAGES)/4_cts.odb $(wildcard constraints/*.sdc) $(STAGES)/5_grt.settings
	$(call run_stage,flow/grt.tcl)

$(STAGES)/5_route.odb: flow/drt.tcl flow/common.tcl $(STAGES)/5_grt.odb $(STAGES)/5_route.settings
	$(call run_stage,flow/drt.tcl)

$(STAGES)/6_final.odb $(STAGES)/6_final.def $(STAGES)/6_final.v $(STAGES)/6_final.spef &: flow/final.tcl flow/fill.tcl flow/common.tcl \
    $(STAGES)/5_route.odb $(wildcard constraints/*.sdc) $(STAGES)/6_final.settings
	$(call run_stage,flow/final.tcl)

# The cell round sizes up drivers for slew in a first session (DRIVE), then
# repairs one mode a session, each reading the database of the one before,
# then routes the changed nets and extracts in a session of its own. With
# nothing changed the route session copies the final layout and its SPEF
# through, and extraction is skipped. A route session that stops on a router
# error (exit status 3) writes its database with the named nets unrouted,
# and a new session takes it from there.
$(STAGES)/7_eco_cells.odb $(STAGES)/7_eco_cells.spef &: flow/eco_cells.tcl flow/eco_route.tcl flow/eco_extract.tcl \
    flow/fill.tcl flow/common.tcl $(STAGES)/6_final.odb $(STAGES)/6_final.spef $(wildcard constraints/*.sdc) \
    $(STAGES)/7_eco_cells.settings
	rm -f $(STAGES)/7_eco_cells.spef
	input=$(STAGES)/6_final.odb; \
	for mode in DRIVE $(ECO_CELL_MODES); do \
	  output=$(STAGES)/7_eco_cells_$$mode.odb; \
	  ECO_MODE=$$mode ECO_INPUT=$$input ECO_OUTPUT=$$output ECO_SPEF=$(STAGES)/6_final.spef \
	    $(OPENROAD) -log $(STAGES)/7_eco_cells_$$mode.log flow/eco_cells.tcl > /dev/null \
	    || { tail -20 $(STAGES)/7_eco_cells_$$mode.log; exit 1; }; \
	  grep -E "^eco_cells:" $(STAGES)/7_eco_cells_$$mode.log; \
	  input=$$output; \
	done; \
	rm -f $(STAGES)/7_eco_cells_route_*.log; \
	session=1; \
	while :; do \
	  log=$(STAGES)/7_eco_cells_route_$$session.log; \
	  status=0; \
	  ECO_INPUT=$$input $(OPENROAD) -log $$log flow/eco_route.tcl > /dev/null || status=$$?; \
	  grep -E "^eco_cells:" $$log; \
	  if [ $$status -eq 0 ]; then cp $$log $(STAGES)/7_eco_cells.log; break; fi; \
	  if [ $$status -ne 3 ] || [ ! -f $(STAGES)/7_eco_cells_retry.try ]; then tail -20 $$log; exit 1; fi; \
	  mv $(STAGES)/7_eco_cells_retry.odb $(STAGES)/7_eco_cells_retry_$$session.odb; \
	  input=$(STAGES)/7_eco_cells_retry_$$session.odb; \
	  export ECO_ROUTE_TRY=$$(cat $(STAGES)/7_eco_cells_retry.try); \
	  session=$$((session + 1)); \
	done
	test -f $(STAGES)/7_eco_cells.spef || $(OPENROAD) -log $(STAGES)/7_eco_cells_rcx.log flow/eco_extract.tcl > /dev/null \
	  || { tail -20 $(STAGES)/7_eco_cells_rcx.log; exit 1; }

$(STAGES)/7_eco.odb $(STAGES)/7_eco.def $(STAGES)/7_eco.v $(STAGES)/7_eco.spef &: flow/eco.tcl flow/common.tcl \
    $(STAGES)/7_eco_cells.odb $(STAGES)/7_eco_cells.spef $(wildcard constraints/*.sdc) $(STAGES)/7_eco.settings
	$(call run_stage,flow/eco.tcl)

# GDS
# The technology file lists the LEFs relative to the DEF's folder, where
# KLayout looks for them. Cells stay instances of the kit's own GDS, and the
# SRAMs, which have no layout, stay empty.
$(STAGES)/%.gds: $(STAGES)/%.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(basename $@).lyt \
	  --reference-dir $(dir $@) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=awg_top \
	  -rd in_def=$< \
	  -rd in_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file= \
	  -rd layer_map= \
	  -rd tech_file=$(basename $@).lyt \
	  -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(basename $@)_gds.log 2>&1 \
	  || { tail -20 $(basename $@)_gds.log; exit 1; }
