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
# MANIFEST. The constraints keep their folder, because f1.sdc, f2.sdc and
# s.sdc source constraints/common.sdc.
handoff: views ## the routed database, GDS, LEF, Liberty, netlist, SPEF, DEF and the SDC of F1, F2 and S in build/handoff, with MANIFEST
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/constraints
	cp -p $(VIEW_LAYOUT) $(VIEW_MODELS) $(HANDOFF)
	cp -p $(VIEW_SDC) $(HANDOFF)/constraints
	cd $(HANDOFF) && find . -type f ! -name MANIFEST -printf '%P\n' | LC_ALL=C sort | xargs sha256sum > MANIFEST
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST) files in $(HANDOFF), listed in MANIFEST"
