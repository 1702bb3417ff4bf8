# RELEASE 1.1 LAYOUT
# The change is a functional ECO on release 1.0's final layout. Its stages
# read $(BUILD)/flow/7_eco.* and never make them, so a missing 1.0 layout
# fails here instead of starting the 1.0 flow. Each stage writes its
# database in $(BUILD)/eco, with a log of the same name.

ECO := $(BUILD)/eco
ECO_START_STAGE := $(BUILD)/flow/7_eco
ECO_START := $(addprefix $(ECO)/start.,odb gds def v spef)

.PHONY: eco-layout eco-start eco-start-check eco-synth eco-patch eco-route

eco-layout: eco-start-check $(ECO)/9_eco.odb $(ECO)/9_eco.gds $(ECO)/9_eco.png ## the 1.1 ECO on the 1.0 layout: patch, route, fill, swaps, GDS and picture in build/eco
eco-start: $(ECO_START) ## copies of the 1.0 layout that the ECO starts from
eco-synth: $(ECO)/synth.v ## synthesis of the patched RTL
eco-patch: $(ECO)/8_patch.odb ## the changed registers' cones copied into the start layout, dead gates swept
eco-route: $(ECO)/8_route.odb ## route of the nets that the patch changed

# ECO SETTINGS
# The registers whose logic the 1.1 RTL changes. Only their fan-in cones
# are copied from the new netlist.
export ECO_REGISTERS ?= u_core_cfg.underflow_count[*]_reg u_core_cfg.framing_count[*]_reg
export ECO_PREFIX ?= eco_
# New cells go to the sites of swept cells within this reach of their first
# place, and push fillers aside only beyond it.
export ECO_GAP_REACH_UM ?= 10
# Margins that the patched paths must keep after the route
export ECO_PATCH_HOLD_MARGIN_PS ?= 5
export ECO_PATCH_SETUP_MARGIN_PS ?= 5

ECO_SETTINGS_synth := EQ_TAPS LOGIC_VT FLOP_VT SYNTH_PERIOD_PS DONT_USE_CELLS ABC_SCRIPT ECO_RTL_FILES
ECO_SETTINGS_8_patch := ECO_REGISTERS ECO_PREFIX ECO_GAP_REACH_UM
ECO_SETTINGS_8_route := SIGNAL_TOP_LAYER CLOCK_LAYERS ECO_ROUTE_ITERATIONS
ECO_SETTINGS_8_repair := ECO_REGISTERS ECO_PATCH_HOLD_MARGIN_PS ECO_PATCH_SETUP_MARGIN_PS
ECO_SETTINGS_8_fill := FILL_CELLS ECO_PREFIX
ECO_SETTINGS_9_eco := CLOCK_LAYERS SIGNAL_TOP_LAYER ECO_SETUP_MARGIN_PS ECO_MOVES DONT_USE_CELLS ECO_PREFIX

$(ECO)/%.settings: FORCE
	@mkdir -p $(ECO)
	@echo '$(foreach name,$(ECO_SETTINGS_$*),$(name)=$($(name)))' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# START POINT
# The copies are renewed only where the 1.0 layout differs by content, so
# that a session that writes 7_eco again unchanged does not restart the
# ECO. They take the time of the copy.
$(ECO_START): $(ECO)/start.%: FORCE
	@test -f $(ECO_START_STAGE).$* || { echo "eco: no $(ECO_START_STAGE).$*, the 1.0 layout must be built first"; exit 1; }
	@mkdir -p $(ECO)
	@cmp -s $(ECO_START_STAGE).$* $@ || { echo "eco: $@ from $(ECO_START_STAGE).$*"; cp $(ECO_START_STAGE).$* $@; }

# The start must be the layout that release 1.0 handed off. A GDS written
# again carries the time of writing in its library and structure records,
# so where its hash differs, its body with those dates zeroed is held to the
# released one's (eco/release-1.0.gds-body.sha256).
RELEASE_MANIFEST ?= eco/release-1.0.MANIFEST
RELEASE_GDS_BODY ?= eco/release-1.0.gds-body.sha256

eco-start-check: $(ECO)/start.odb $(ECO)/start.gds ## the start layout's database and GDS against the 1.0 hand-off MANIFEST
	@test -f $(RELEASE_MANIFEST) || { echo "eco-start-check: no $(RELEASE_MANIFEST)"; exit 1; }
	@test -f $(RELEASE_GDS_BODY) || { echo "eco-start-check: no $(RELEASE_GDS_BODY)"; exit 1; }
	@status=0; \
	for suffix in odb gds; do \
	  expected=$$(awk -v name=awg_top.$$suffix '$$2 == name { print $$1 }' $(RELEASE_MANIFEST)); \
	  actual=$$(sha256sum < $(ECO)/start.$$suffix | cut -d' ' -f1); \
	  if [ -z "$$expected" ]; then \
	    echo "eco-start-check: $(RELEASE_MANIFEST) lists no awg_top.$$suffix"; status=1; \
	  elif [ "$$expected" = "$$actual" ]; then \
	    echo "eco-start-check: start.$$suffix is the release's awg_top.$$suffix"; \
	  elif [ $$suffix = gds ]; then \
	    body=$$($(PYTHON) scripts/gds_body_hash.py $(ECO)/start.gds) || { status=1; continue; }; \
	    released=$$(awk '$$2 == "awg_top.gds" { print $$1 }' $(RELEASE_GDS_BODY)); \
	    if [ -n "$$released" ] && [ "$$body" = "$$released" ]; then \
	      echo "eco-start-check: start.gds differs from the release's awg_top.gds in its record dates only"; \
	    else \
	      echo "eco-start-check: start.gds differs from the release's awg_top.gds ($$actual, released $$expected; body $$body, released $$released)"; status=1; \
	    fi; \
	  else \
	    echo "eco-start-check: start.$$suffix differs from the release's awg_top.$$suffix ($$actual, released $$expected)"; status=1; \
	  fi; \
	done; \
	exit $$status

# SYNTHESIS OF THE PATCHED RTL
# flow/synth.tcl runs unchanged on the patched files of mk/eco_source.mk.
# Their list of hashes changes only with their content, so a new copy of
# the same sources does not restart synthesis.
$(ECO)/synth.sources: eco-source FORCE
	@mkdir -p $(ECO)
	@sha256sum $(ECO_RTL_FILES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO)/synth.v: flow/synth.tcl $(ECO)/synth.settings $(ECO)/synth.sources
	FLOW_DIR=$(ECO) SYNTH_FILES="$(ECO_RTL_FILES)" yosys -q -l $(ECO)/synth.log -c flow/synth.tcl
	@grep -E " cells$$|Chip area" $(ECO)/synth_stat.txt

# PATCH
# The new netlist goes to JSON, in which every net bit has a number, for
# the script that copies the changed registers' cones into the start
# layout. The lists of added and removed cells and of the nets whose pins
# changed are written beside the database.
ECO_PATCH := $(ECO)/8_patch.odb $(ECO)/8_patch_nets.txt $(ECO)/8_patch_added.txt $(ECO)/8_patch_removed.txt

$(ECO)/synth.json: $(ECO)/synth.v
	yosys -q -p "read_verilog $<; write_json $@"

$(ECO_PATCH) &: eco/patch.py flow/common.tcl $(ECO)/start.odb $(ECO)/synth.json $(wildcard constraints/*.sdc) $(ECO)/8_patch.settings
	FLOW_DIR=$(ECO) openroad -python -no_splash -exit -threads $(THREADS) eco/patch.py > $(ECO)/8_patch.log 2>&1 \
	  || { tail -20 $(ECO)/8_patch.log; exit 1; }
	@grep -E "^patch:" $(ECO)/8_patch.log

# ROUTE
$(ECO)/8_route.odb: eco/route.tcl flow/common.tcl $(ECO)/8_patch.odb $(ECO)/8_patch_nets.txt $(ECO)/8_route.settings
	FLOW_DIR=$(ECO) ECO_INPUT=$(ECO)/8_patch.odb ECO_NETS=$(ECO)/8_patch_nets.txt ECO_OUTPUT=$@ \
	  $(OPENROAD) -log $(ECO)/8_route.log eco/route.tcl > /dev/null || { tail -20 $(ECO)/8_route.log; exit 1; }
	@grep -E "^eco_route:" $(ECO)/8_route.log

# Extraction runs in a session of its own, because it drops the router's
# patches from the database that it reads.
$(ECO)/%.spef: eco/extract.tcl flow/common.tcl $(ECO)/%.odb
	FLOW_DIR=$(ECO) ECO_INPUT=$(ECO)/$*.odb ECO_SPEF=$@ $(OPENROAD) -log $(ECO)/$*_rcx.log eco/extract.tcl > /dev/null \
	  || { tail -20 $(ECO)/$*_rcx.log; exit 1; }

# REPAIR OF THE PATCHED PATHS
# The D pins of the changed registers are timed on the extracted route in
# F1, F2 and S, at SS and FF. Where every one keeps its margins, the route
# is copied through.
$(ECO)/8_repair.odb: eco/repair.tcl flow/common.tcl $(ECO)/8_route.odb $(ECO)/8_route.spef $(wildcard constraints/*.sdc) \
    $(ECO)/8_repair.settings
	@for mode in F1 F2 S; do \
	  FLOW_DIR=$(ECO) ECO_MODE=$$mode ECO_INPUT=$(ECO)/8_route.odb ECO_SPEF=$(ECO)/8_route.spef ECO_OUTPUT=$@ \
	    $(OPENROAD) -log $(ECO)/8_repair_$$mode.log eco/repair.tcl > /dev/null || { tail -20 $(ECO)/8_repair_$$mode.log; exit 1; }; \
	  grep -E "^repair:" $(ECO)/8_repair_$$mode.log; \
	done
	@if grep -h "^repair:" $(ECO)/8_repair_{F1,F2,S}.log | grep -v -q "; 0 below the setup margin, 0 below the hold margin"; then \
	  echo "repair: the patched paths miss their margins, and this stage adds no cells"; exit 1; \
	fi
	cp $(ECO)/8_route.odb $@
	@echo "repair: every patched path keeps its margins, no cell added, the route is copied through"

# FILL
$(ECO)/8_fill.odb: eco/fill.tcl flow/common.tcl $(ECO)/8_repair.odb $(ECO)/8_fill.settings
	FLOW_DIR=$(ECO) ECO_INPUT=$(ECO)/8_repair.odb ECO_OUTPUT=$@ $(OPENROAD) -log $(ECO)/8_fill.log eco/fill.tcl > /dev/null \
	  || { tail -20 $(ECO)/8_fill.log; exit 1; }
	@grep -E "^fill:" $(ECO)/8_fill.log

# THRESHOLD SWAPS
$(ECO)/9_eco.odb $(ECO)/9_eco.def $(ECO)/9_eco.v $(ECO)/9_eco.spef &: eco/swap.tcl flow/common.tcl \
    $(ECO)/8_fill.odb $(ECO)/8_fill.spef $(wildcard constraints/*.sdc) $(ECO)/9_eco.settings
	FLOW_DIR=$(ECO) ECO_INPUT=$(ECO)/8_fill.odb ECO_SPEF=$(ECO)/8_fill.spef ECO_OUTPUT=$(ECO)/9_eco.odb \
	  $(OPENROAD) -log $(ECO)/9_eco.log eco/swap.tcl > /dev/null || { tail -20 $(ECO)/9_eco.log; exit 1; }
	@grep -E "^eco:|^worst slack|^tns" $(ECO)/9_eco.log

# GDS AND PICTURE
# The GDS recipe is backend.mk's, run for this folder by a make of its own.
# The DEF is made by then, and -o keeps that make from making it again.
ifneq ($(STAGES),$(ECO))
$(ECO)/9_eco.gds: $(ECO)/9_eco.def
	rm -f $@
	$(MAKE) --no-print-directory STAGES=$(ECO) -o $< $@
endif

$(ECO)/9_eco.png: $(ECO)/9_eco.odb flow/image.tcl
	FLOW_DIR=$(ECO) IMAGE_STAGE=9_eco QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -no_splash -gui \
	  -log $(ECO)/9_eco_image.log flow/image.tcl > /dev/null 2>&1
	@test -f $@ || { echo "no picture of 9_eco"; exit 1; }
