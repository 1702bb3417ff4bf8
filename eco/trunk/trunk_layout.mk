# RELEASE 1.2 LAYOUT
# A metal-only change on release 1.1's final layout: the core_clk trunk is
# routed again under a rule whose widths the technology's width table holds.
# The stages read $(BUILD)/eco/9_eco.* and never make them, so a missing 1.1
# layout fails here instead of starting the 1.1 ECO. Each stage writes its
# database in $(BUILD)/trunk, with a log of the same name.

TRUNK := $(BUILD)/trunk
TRUNK_START_STAGE := $(BUILD)/eco/9_eco
TRUNK_START := $(addprefix $(TRUNK)/start.,odb gds def v spef)
TRUNK_FINAL := $(addprefix $(TRUNK)/11_trunk.,odb def v)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: trunk-layout trunk-start trunk-start-check trunk-route trunk-tracks trunk-widths trunk-control

trunk-layout: trunk-start-check $(TRUNK_FINAL) $(TRUNK)/11_trunk.spef $(TRUNK)/11_trunk.gds $(TRUNK)/11_trunk.png ## the 1.2 trunk reroute on the 1.1 layout: rule, route, final database, SPEF, GDS and picture in build/trunk
trunk-start: $(TRUNK_START) ## copies of the 1.1 layout that the trunk change starts from
trunk-route: $(TRUNK)/10_route.odb ## route of core_clk under the new trunk rule

# TRUNK SETTINGS
export TRUNK_NET ?= core_clk
export TRUNK_RULE ?= clock_trunk_default_width
export TRUNK_RULE_LAYERS ?= M6 M7
export TRUNK_SPACING_FACTOR ?= 2

TRUNK_SETTINGS_10_rule := TRUNK_NET TRUNK_RULE TRUNK_RULE_LAYERS TRUNK_SPACING_FACTOR
TRUNK_SETTINGS_10_route := SIGNAL_TOP_LAYER CLOCK_LAYERS ECO_ROUTE_ITERATIONS

$(TRUNK)/%.settings: FORCE
	@mkdir -p $(TRUNK)
	@echo '$(foreach name,$(TRUNK_SETTINGS_$*),$(name)=$($(name)))' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# START POINT
# The copies are renewed only where the 1.1 layout differs by content, and
# are held to the 1.1 hand-off's sums, as the 1.1 ECO's start is to 1.0's.
$(TRUNK_START): $(TRUNK)/start.%: FORCE
	@test -f $(TRUNK_START_STAGE).$* || { echo "trunk: no $(TRUNK_START_STAGE).$*, the 1.1 layout must be built first"; exit 1; }
	@mkdir -p $(TRUNK)
	@cmp -s $(TRUNK_START_STAGE).$* $@ || { echo "trunk: $@ from $(TRUNK_START_STAGE).$*"; cp $(TRUNK_START_STAGE).$* $@; }

trunk-start-check: $(TRUNK)/start.odb $(TRUNK)/start.gds ## the start layout's database and GDS against the 1.1 hand-off MANIFEST
	$(PYTHON) scripts/check_start.py eco/trunk/release-1.1.MANIFEST eco/trunk/release-1.1.gds-body.sha256 \
	  $(TRUNK)/start.odb=awg_top.odb $(TRUNK)/start.gds=awg_top.gds

# RULE
$(TRUNK)/10_rule.odb $(TRUNK)/10_rule_nets.txt &: eco/trunk/rule.tcl flow/common.tcl $(TRUNK)/start.odb $(TRUNK)/10_rule.settings
	FLOW_DIR=$(TRUNK) TRUNK_INPUT=$(TRUNK)/start.odb TRUNK_OUTPUT=$(TRUNK)/10_rule.odb TRUNK_NETS=$(TRUNK)/10_rule_nets.txt \
	  $(OPENROAD) -log $(TRUNK)/10_rule.log eco/trunk/rule.tcl > /dev/null || { tail -20 $(TRUNK)/10_rule.log; exit 1; }
	@grep -E "^rule:" $(TRUNK)/10_rule.log

# ROUTE
# The 1.1 ECO's route script serves unchanged: it routes the listed nets,
# holds the tree's root nets to the LEF's spacing for the session and puts
# their wires back as read, and names every other net whose wires change.
$(TRUNK)/10_route.odb: eco/route.tcl flow/common.tcl $(TRUNK)/10_rule.odb $(TRUNK)/10_rule_nets.txt $(TRUNK)/10_route.settings
	FLOW_DIR=$(TRUNK) ECO_INPUT=$(TRUNK)/10_rule.odb ECO_NETS=$(TRUNK)/10_rule_nets.txt ECO_OUTPUT=$@ \
	  $(OPENROAD) -log $(TRUNK)/10_route.log eco/route.tcl > /dev/null || { tail -20 $(TRUNK)/10_route.log; exit 1; }
	@grep -E "^eco_route:" $(TRUNK)/10_route.log

# FINAL LAYOUT
$(TRUNK_FINAL) &: eco/trunk/final.tcl flow/common.tcl $(TRUNK)/10_route.odb $(TRUNK)/start.odb
	FLOW_DIR=$(TRUNK) TRUNK_START=$(TRUNK)/start.odb TRUNK_INPUT=$(TRUNK)/10_route.odb TRUNK_OUTPUT=$(TRUNK)/11_trunk.odb \
	  $(OPENROAD) -log $(TRUNK)/11_trunk.log eco/trunk/final.tcl > /dev/null || { tail -20 $(TRUNK)/11_trunk.log; exit 1; }
	@grep -E "^final:" $(TRUNK)/11_trunk.log

# Extraction runs in a session of its own, as for the 1.1 ECO.
$(TRUNK)/%.spef: eco/extract.tcl flow/common.tcl $(TRUNK)/%.odb
	FLOW_DIR=$(TRUNK) ECO_INPUT=$(TRUNK)/$*.odb ECO_SPEF=$@ $(OPENROAD) -log $(TRUNK)/$*_rcx.log eco/extract.tcl > /dev/null \
	  || { tail -20 $(TRUNK)/$*_rcx.log; exit 1; }

# GDS AND PICTURE
ifneq ($(STAGES),$(TRUNK))
$(TRUNK)/11_trunk.gds: $(TRUNK)/11_trunk.def
	rm -f $@
	$(MAKE) --no-print-directory STAGES=$(TRUNK) -o $< $@
endif

$(TRUNK)/11_trunk.png: $(TRUNK)/11_trunk.odb flow/image.tcl
	FLOW_DIR=$(TRUNK) IMAGE_STAGE=11_trunk QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -no_splash -gui \
	  -log $(TRUNK)/11_trunk_image.log flow/image.tcl > /dev/null 2>&1
	@test -f $@ || { echo "no picture of 11_trunk"; exit 1; }

# CHECKS OF THE CHANGE
# The used tracks beside the trunk, before and after.
trunk-tracks: $(TRUNK)/start.odb $(TRUNK)/11_trunk.odb ## M6 and M7 tracks within two pitches of the trunk, on the start and final layouts
	@for stage in start 11_trunk; do \
	  FLOW_DIR=$(TRUNK) TRUNK_INPUT=$(TRUNK)/$$stage.odb $(OPENROAD) -log $(TRUNK)/$${stage}_tracks.log eco/trunk/tracks.tcl > /dev/null \
	    || { tail -20 $(TRUNK)/$${stage}_tracks.log; exit 1; }; \
	  grep -E "^tracks:" $(TRUNK)/$${stage}_tracks.log; \
	done

# Sign-off's routing check passes wires that the technology's width table
# does not hold, and its drc draws a fifth of the die's windows, so the
# widths on M4 to M7 are judged over the whole die here.
# The target reads the DEF as it stands and never makes it, so that a fault
# planted in the DEF is judged.
trunk-widths: ## widths of every wire on M4 to M7 of the 1.2 layout against the width table and the W.3 rules
	$(PYTHON) scripts/check_wire_widths.py $(TRUNK)/11_trunk.def $(TECH_LEF)

# One router pass over the final layout with every tree rule kept, as the
# tree builder wrote them, counted beside the 1.1 layout's.
trunk-control: $(TRUNK)/11_trunk.odb ## one checking router pass on the 1.2 layout with every tree rule kept
	FLOW_DIR=$(TRUNK) ECO_INPUT=$< CONTROL_RULES=kept CONTROL_REPORT=$(TRUNK)/11_trunk_control_drc.rpt \
	  $(OPENROAD) -log $(TRUNK)/11_trunk_control.log eco/control.tcl > /dev/null || { tail -20 $(TRUNK)/11_trunk_control.log; exit 1; }
	@grep -E "^control:" $(TRUNK)/11_trunk_control.log
