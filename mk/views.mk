# HAND-OFF VIEWS
# The views are written from copies of the signed-off layout (SIGNOFF_STAGE)
# in build/views. The copies are renewed only where the stage differs, and
# no flow stage is ever made from here, so a missing layout fails the target
# instead of starting the flow.

VIEWS := $(BUILD)/views
VIEW_STAGE = $(STAGES)/$(SIGNOFF_STAGE)
VIEW_CORNERS := ss tt ff
VIEW_MODES := f1 f2
VIEW_LAYOUT := $(addprefix $(VIEWS)/awg_top.,odb def v spef gds)
VIEW_SDC := $(addprefix $(VIEWS)/constraints/,f1.sdc f2.sdc s.sdc common.sdc)
VIEW_MODELS := $(VIEWS)/awg_top.lef $(VIEW_CORNERS:%=$(VIEWS)/awg_top_%.lib)
VIEW_CHECK := $(VIEWS)/check
SIGNOFF_REPORTS ?= $(BUILD)/signoff/awg
HANDOFF := $(BUILD)/handoff

.PHONY: views views-check views-faults handoff

views: $(VIEW_LAYOUT) $(VIEW_SDC) $(VIEW_MODELS) ## LEF, Liberty at SS, TT and FF, and the signed-off layout, netlist, SPEF and SDC, in build/views

# LAYOUT, NETLIST AND PARASITICS
# The kit has one set of extraction rules, so the one SPEF serves SS, TT and FF.
$(VIEW_LAYOUT): $(VIEWS)/awg_top.%: FORCE
	@test -f $(VIEW_STAGE).$* || { echo "views: no $(VIEW_STAGE).$*"; exit 1; }
	@mkdir -p $(VIEWS)
	@cmp -s $(VIEW_STAGE).$* $@ || { echo "views: $@ from $(VIEW_STAGE).$*"; cp -p $(VIEW_STAGE).$* $@; }

$(VIEWS)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp -p $< $@

# ABSTRACT AND TIMING MODELS
$(VIEWS)/awg_top.lef: flow/views_lef.tcl $(VIEWS)/awg_top.odb
	VIEWS_DIR=$(VIEWS) $(OPENROAD) -log $(VIEWS)/awg_top_lef.log flow/views_lef.tcl > /dev/null \
	  || { tail -20 $(VIEWS)/awg_top_lef.log; exit 1; }

$(VIEWS)/awg_top_%.lib $(VIEWS)/awg_top_%_arrival.txt: flow/views_timing.tcl $(VIEWS)/awg_top.odb $(VIEWS)/awg_top.spef \
    constraints/f1.sdc constraints/common.sdc
	VIEWS_DIR=$(VIEWS) VIEW_CORNER=$* $(OPENROAD) -log $(VIEWS)/awg_top_$*.log flow/views_timing.tcl > /dev/null \
	  || { tail -20 $(VIEWS)/awg_top_$*.log; exit 1; }

# READ-BACK
# The LEF and each Liberty are read as one instance in a top netlist with
# the block's ports. Each Liberty is timed there with the port budgets of F1
# and F2, and its port slacks are set beside those of the sign-off run in
# SIGNOFF_REPORTS when that run is there.
$(VIEW_CHECK)/awg_views_top.v: flow/views_top.tcl $(VIEWS)/awg_top.v
	@mkdir -p $(dir $@)
	tclsh flow/views_top.tcl $(VIEWS)/awg_top.v $@

views-check: views $(VIEW_CHECK)/awg_views_top.v ## read the LEF and each Liberty back in a top netlist, with the port slacks of F1 and F2
	$(MAKE) --no-print-directory view-reads VIEW_READ=$(VIEWS)

# The reads take the views from VIEW_READ, so that a fault run can point
# them at a damaged copy.
.PHONY: view-reads
view-reads:
	@VIEWS_DIR=$(VIEW_READ) CHECK_DIR=$(VIEW_CHECK) $(OPENROAD) -log $(VIEW_CHECK)/lef.log flow/views_check_lef.tcl > /dev/null; \
	  status=$$?; grep '^views-check:' $(VIEW_CHECK)/lef.log; exit $$status
	@for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    VIEWS_DIR=$(VIEW_READ) CHECK_DIR=$(VIEW_CHECK) VIEW_CORNER=$$corner VIEW_MODE=$$mode SIGNOFF_REPORTS=$(SIGNOFF_REPORTS) \
	      sta -no_init -no_splash -exit flow/views_check_lib.tcl > $(VIEW_CHECK)/$${mode}_$$corner.log 2>&1; \
	    status=$$?; \
	    grep -A10 '^F[12] at' $(VIEW_CHECK)/$${mode}_$$corner.log; grep '^views-check:' $(VIEW_CHECK)/$${mode}_$$corner.log; \
	    test $$status -eq 0 || exit 1; \
	  done; \
	done

# READ-BACK ON BAD INPUTS
# A LEF without the pin of dac_sync and an SS Liberty without it must each
# fail the read-back with its own message. The other views are linked in.
VIEW_FAULTS := $(VIEW_CHECK)/faults

views-faults: views $(VIEW_CHECK)/awg_views_top.v ## the read-back on a LEF and on a Liberty that each lack one pin, which it must fail
	rm -rf $(VIEW_FAULTS)
	mkdir -p $(VIEW_FAULTS)/lef $(VIEW_FAULTS)/lib
	for file in $(abspath $(VIEWS))/awg_top* $(abspath $(VIEW_CHECK))/awg_views_top.v; do \
	  ln -s $$file $(VIEW_FAULTS)/lef; ln -s $$file $(VIEW_FAULTS)/lib; \
	done
	rm $(VIEW_FAULTS)/lef/awg_top.lef $(VIEW_FAULTS)/lib/awg_top_ss.lib
	sed '/^  PIN dac_sync$$/,/^  END dac_sync$$/d' $(VIEWS)/awg_top.lef > $(VIEW_FAULTS)/lef/awg_top.lef
	sed '/^    pin("dac_sync") {$$/,/^    }$$/d' $(VIEWS)/awg_top_ss.lib > $(VIEW_FAULTS)/lib/awg_top_ss.lib
	! $(MAKE) --no-print-directory view-reads VIEW_READ=$(VIEW_FAULTS)/lef VIEW_CHECK=$(VIEW_FAULTS)/lef > $(VIEW_FAULTS)/lef.log 2>&1
	grep 'awg_top.lef has no pin dac_sync' $(VIEW_FAULTS)/lef.log
	! $(MAKE) --no-print-directory view-reads VIEW_READ=$(VIEW_FAULTS)/lib VIEW_CHECK=$(VIEW_FAULTS)/lib > $(VIEW_FAULTS)/lib.log 2>&1
	grep 'awg_top_ss.lib has no pin dac_sync' $(VIEW_FAULTS)/lib.log
	@echo "views-faults: 2 of 2 bad views failed the read-back"

# HAND-OFF
# Integration takes these files as they stand, each with its SHA-256 in
# MANIFEST. The mode constraints refer their port budgets to a register
# chosen on the layout by the sign-off command's SDC helpers, which a chip
# team does not have. The hand-off carries them resolved instead, one file a
# mode and corner, because the register nearest the mean arrival differs
# between corners. Each resolved file must time every port as the source
# constraints do before it is handed off.
HANDOFF_MODES := f1 f2 s
HANDOFF_DIR := $(VIEWS)/handoff
HANDOFF_CHECK := $(HANDOFF_DIR)/check
HANDOFF_NAMES := $(foreach mode,$(HANDOFF_MODES),$(VIEW_CORNERS:%=$(mode)_%))
HANDOFF_SDC := $(HANDOFF_NAMES:%=$(HANDOFF_DIR)/%.sdc)
HANDOFF_SLACKS := $(HANDOFF_NAMES:%=$(HANDOFF_CHECK)/%.tsv)
HANDOFF_TOLERANCE_PS ?= 0.001
handoff_mode = $(word 1,$(subst _, ,$(notdir $(1))))
handoff_corner = $(word 2,$(subst _, ,$(notdir $(1))))

.PHONY: handoff-sdc handoff-check handoff-faults

handoff: views $(HANDOFF_SLACKS) ## the routed database, GDS, LEF, Liberty, netlist, SPEF, DEF and the resolved SDC of F1, F2 and S at each corner in build/handoff, with MANIFEST
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/constraints
	cp -p $(VIEW_LAYOUT) $(VIEW_MODELS) $(HANDOFF)
	cp -p $(HANDOFF_SDC) $(HANDOFF)/constraints
	cd $(HANDOFF) && find . -type f ! -name MANIFEST -printf '%P\n' | LC_ALL=C sort | xargs sha256sum > MANIFEST
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST) files in $(HANDOFF), listed in MANIFEST"

handoff-sdc: $(HANDOFF_SDC) ## the SDC of F1, F2 and S at each corner with the reference pins resolved, in build/views/handoff

$(HANDOFF_DIR)/%.sdc: flow/handoff_sdc.tcl flow/handoff_scan_enable.tcl $(VIEWS)/awg_top.odb $(VIEWS)/awg_top.spef $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
	@mkdir -p $(dir $@)
	VIEWS_DIR=$(VIEWS) VIEW_STAGE=$(VIEW_STAGE) HANDOFF_MODE=$(call handoff_mode,$*) VIEW_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_SDC=$@ $(OPENROAD) -log $(HANDOFF_DIR)/$*.log flow/handoff_sdc.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_DIR)/$*.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_DIR)/$*.log

# READ-BACK
# Each mode and corner is timed twice: in openroad on the routed database
# with the source constraints, as sign-off reads them, and in sta on the
# netlist with the resolved file alone. Every port's worst setup and hold
# slack must agree within HANDOFF_TOLERANCE_PS.
handoff-check: $(HANDOFF_SLACKS) ## time every mode and corner with the source and the resolved SDC, and compare each port's slacks

$(HANDOFF_CHECK)/source_%.tsv: flow/handoff_check.tcl flow/handoff_scan_enable.tcl $(VIEWS)/awg_top.odb $(VIEWS)/awg_top.spef $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
	@mkdir -p $(dir $@)
	VIEWS_DIR=$(VIEWS) HANDOFF_MODE=$(call handoff_mode,$*) VIEW_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_READ=constraints/$(call handoff_mode,$*).sdc HANDOFF_SLACKS=$@ \
	  $(OPENROAD) -log $(HANDOFF_CHECK)/source_$*.log flow/handoff_check.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_CHECK)/source_$*.log; exit 1; }

$(HANDOFF_CHECK)/%.tsv: $(HANDOFF_CHECK)/source_%.tsv $(HANDOFF_DIR)/%.sdc $(VIEWS)/awg_top.v
	$(MAKE) --no-print-directory handoff-read HANDOFF_NAME=$* HANDOFF_READ=$(HANDOFF_DIR)/$*.sdc HANDOFF_OUTPUT=$@

# The read takes the resolved file from HANDOFF_READ, so that a fault run
# can point it at a damaged copy.
.PHONY: handoff-read
handoff-read:
	@VIEWS_DIR=$(VIEWS) HANDOFF_MODE=$(call handoff_mode,$(HANDOFF_NAME)) VIEW_CORNER=$(call handoff_corner,$(HANDOFF_NAME)) \
	  HANDOFF_READ=$(HANDOFF_READ) HANDOFF_SLACKS=$(HANDOFF_OUTPUT) HANDOFF_SOURCE_SLACKS=$(HANDOFF_CHECK)/source_$(HANDOFF_NAME).tsv \
	  HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) SIGNOFF_REPORTS=$(SIGNOFF_REPORTS) \
	  sta -no_init -no_splash -exit flow/handoff_check.tcl > $(basename $(HANDOFF_OUTPUT)).log 2>&1; \
	  status=$$?; sed -n '/^[FS][12]* at/,/^largest difference/p' $(basename $(HANDOFF_OUTPUT)).log; grep '^handoff-check:' $(basename $(HANDOFF_OUTPUT)).log; \
	  test $$status -eq 0 && test -f $(HANDOFF_OUTPUT)

# READ-BACK ON A BAD INPUT
# F1's file at SS with clk_a referred to another register of the core tree
# must fail the read-back.
HANDOFF_FAULTS := $(HANDOFF_CHECK)/faults
HANDOFF_FAULT_PIN := u_sequencer.sample_count[0]_reg/CLK

handoff-faults: $(HANDOFF_CHECK)/source_f1_ss.tsv $(HANDOFF_DIR)/f1_ss.sdc ## the read-back on an F1 file with one reference pin changed, which it must fail
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(HANDOFF_FAULTS)
	sed 's|^set reference_pin(clk_a) .*|set reference_pin(clk_a) [get_pins {$(HANDOFF_FAULT_PIN)}]|' $(HANDOFF_DIR)/f1_ss.sdc > $(HANDOFF_FAULTS)/f1_ss.sdc
	! cmp -s $(HANDOFF_DIR)/f1_ss.sdc $(HANDOFF_FAULTS)/f1_ss.sdc
	! $(MAKE) --no-print-directory handoff-read HANDOFF_NAME=f1_ss HANDOFF_READ=$(HANDOFF_FAULTS)/f1_ss.sdc \
	  HANDOFF_OUTPUT=$(HANDOFF_FAULTS)/f1_ss.tsv > $(HANDOFF_FAULTS)/f1_ss.out 2>&1
	grep -m3 'with $(HANDOFF_FAULTS)/f1_ss.sdc$$' $(HANDOFF_FAULTS)/f1_ss.out
	@echo "handoff-faults: the F1 file with clk_a from $(HANDOFF_FAULT_PIN) failed the read-back"
