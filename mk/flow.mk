# PHYSICAL DESIGN FLOW

include flow/config.mk

export FLOW_DIR := $(BUILD)/flow
export FLOW_HOME PLATFORM_DIR THREADS

# The RTL file list comes from the rtl-files target, or from design.json
# where that target is missing. The guard keeps the inner make from asking
# again.
ifeq ($(origin SYNTH_FILES),undefined)
SYNTH_FILES := $(shell SYNTH_FILES=listing MAKEFLAGS= $(MAKE) -s --no-print-directory rtl-files 2>/dev/null || \
  $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
export SYNTH_FILES

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# CI places only through stitching, so the checks read that database unless
# told otherwise, as in make early PLACED_ODB=build/flow/place.odb.
PLACED_ODB ?= $(FLOW_DIR)/scan_stitch.odb

.PHONY: synth floorplan place flow-gpl early check-floorplan

synth: $(FLOW_DIR)/synth.v ## synthesis with Yosys and the cell count
floorplan: $(FLOW_DIR)/pdn.odb ## outline, macros, scan flops, pins and power grid
flow-gpl: $(FLOW_DIR)/scan_stitch.odb ## the flow through global placement and chain stitching, as CI runs it
place: $(FLOW_DIR)/place.odb $(FLOW_DIR)/place.png ## the flow through detailed placement

# STAGE SETTINGS
# Each stage depends on a file that holds its own settings and is rewritten
# only when they change, so that an edit of flow/config.mk restarts the flow
# at the first stage that reads it.
SETTINGS_synth := EQ_TAPS LOGIC_VT FLOP_VT SYNTH_PERIOD_PS DONT_USE_CELLS ABC_SCRIPT SYNTH_FILES
SETTINGS_floorplan := CORE_WIDTH CORE_HEIGHT CORE_MARGIN UTILIZATION_PCT
SETTINGS_macros := MACRO_CHANNEL MACRO_HALO_X MACRO_HALO_Y TAP_DISTANCE ROW_MIN_WIDTH FLOP_VT
SETTINGS_scan_swap :=
SETTINGS_pins := PIN_SIDES PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL MACRO_HALO_Y
SETTINGS_pdn := GRID_M5_PITCH GRID_M6_PITCH GRID_M7_PITCH GRID_M7_WIDTH
SETTINGS_gpl := PLACE_DENSITY SIGNAL_TOP_LAYER DONT_USE_CELLS
SETTINGS_scan_stitch := SCAN_CHAINS
SETTINGS_place := REPAIR_TIMING SIGNAL_TOP_LAYER DONT_USE_CELLS

$(FLOW_DIR)/%.settings: FORCE
	@mkdir -p $(FLOW_DIR)
	@echo '$(foreach name,$(SETTINGS_$*),$(name)=$($(name)))' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: FORCE
FORCE:
.SECONDARY:

# STAGES
$(FLOW_DIR)/synth.v: flow/synth.tcl flow/abc_map.script $(FLOW_DIR)/synth.settings $(SYNTH_FILES)
	yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl
	@grep -E " cells$$|Chip area" $(FLOW_DIR)/synth_stat.txt

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.v
$(FLOW_DIR)/macros.odb: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/scan_swap.odb: $(FLOW_DIR)/macros.odb
$(FLOW_DIR)/pins.odb: $(FLOW_DIR)/scan_swap.odb
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pins.odb
$(FLOW_DIR)/gpl.odb: $(FLOW_DIR)/pdn.odb $(wildcard constraints/*.sdc)
$(FLOW_DIR)/scan_stitch.odb: $(FLOW_DIR)/gpl.odb
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/scan_stitch.odb $(wildcard constraints/*.sdc)

$(FLOW_DIR)/%.odb: flow/%.tcl flow/common.tcl $(FLOW_DIR)/%.settings
	$(OPENROAD) -log $(FLOW_DIR)/$*.log flow/$*.tcl > /dev/null || { tail -20 $(FLOW_DIR)/$*.log; exit 1; }
	@grep -E "^(floorplan|scan|pins):|^(wns|tns|worst slack)" $(FLOW_DIR)/$*.log || true

# LAYOUT PICTURE
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/image.tcl
	IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -no_splash -gui -log $(FLOW_DIR)/$*_image.log flow/image.tcl > /dev/null 2>&1
	@test -f $@ || { echo "no picture of $*"; exit 1; }

# CHECKS ON THE PLACED DESIGN
early: $(PLACED_ODB) ## signoff's early run on the placed database
	signoff run signoff/awg.toml --early $(PLACED_ODB) --out $(BUILD)/signoff/early

check-floorplan: $(PLACED_ODB) ## the placed design and the flow's settings against the floorplan and scan targets
	openroad -python -no_splash -exit scripts/check_floorplan.py $(PLACED_ODB) flow/config.mk

# FLOW CHECKS ON BAD INPUTS
# Each planted fault must stop the flow with its own message: an illegal
# macro place (channels of -10 um, so that the banks overlap), an
# unconnected supply, a constraint that matches nothing and an unconstrained
# endpoint. They run on copies of the stage databases.
FLOW_FAULTS := $(BUILD)/flowfaults

.PHONY: flow-faults
flow-faults: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/pdn.odb $(FLOW_DIR)/scan_stitch.odb ## the flow's own stops, each on one planted fault
	rm -rf $(FLOW_FAULTS)
	mkdir -p $(FLOW_FAULTS)
	cp $^ $(FLOW_FAULTS)
	! FLOW_DIR=$(FLOW_FAULTS) MACRO_CHANNEL=-10 $(OPENROAD) flow/macros.tcl > $(FLOW_FAULTS)/macro.log 2>&1
	grep -E 'MPL-0041|overlaps' $(FLOW_FAULTS)/macro.log
	! FLOW_DIR=$(FLOW_FAULTS) $(OPENROAD) tests/faults/open_supply.tcl > $(FLOW_FAULTS)/supply.log 2>&1
	grep -E 'supply pins are not connected' $(FLOW_FAULTS)/supply.log
	! FLOW_DIR=$(FLOW_FAULTS) $(OPENROAD) tests/faults/bad_constraint.tcl > $(FLOW_FAULTS)/constraint.log 2>&1
	grep -E 'constraint matches nothing: get_ports no_such_port' $(FLOW_FAULTS)/constraint.log
	! FLOW_DIR=$(FLOW_FAULTS) $(OPENROAD) tests/faults/unconstrained_endpoint.tcl > $(FLOW_FAULTS)/endpoint.log 2>&1
	grep -E 'check_setup is not clean' $(FLOW_FAULTS)/endpoint.log
	@echo "flow-faults: 4 of 4 faults stopped the flow"
