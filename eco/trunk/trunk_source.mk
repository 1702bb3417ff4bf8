# RELEASE 1.2 SOURCES
# Release 1.2 changes metal only. Its sources are the 1.1 copy with the test
# patch eco/trunk/bench-tests.patch applied, built in a scratch folder and
# synchronized into build/trunk/src as for the 1.1 copy. The patch may not
# touch rtl/, because the 1.2 layout must keep the 1.1 logic.

TRUNK_SRC := $(BUILD)/trunk/src
TRUNK_DESIGN := $(BUILD)/trunk/design.json
TRUNK_STAGING := $(BUILD)/trunk/src.staging
TRUNK_PATCH := eco/trunk/bench-tests.patch
TRUNK_DESIGN_PATHS := $(subst eco-source:,trunk-source:,$(ECO_DESIGN_PATHS))

TRUNK_RTL_FILES = $(shell $(PYTHON) -c 'import json, os, sys; \
  design, src = sys.argv[1:]; built = os.path.exists(design); \
  files = json.load(open(design if built else "design.json"))["files"]; \
  print(" ".join(files if built else [os.path.join(src, path) for path in files]))' $(TRUNK_DESIGN) $(TRUNK_SRC))

.PHONY: trunk-source trunk-bench trunk-mux-bench

trunk-source: eco-source ## the 1.2 sources: the 1.1 copy with eco/trunk/bench-tests.patch, in build/trunk/src, and build/trunk/design.json
	@test -f $(TRUNK_PATCH) || { rm -f $(TRUNK_DESIGN); echo "trunk-source: no $(TRUNK_PATCH)"; exit 1; }
	@if grep -qE '^(\+\+\+|---) [ab]/rtl/' $(TRUNK_PATCH); then \
	    rm -f $(TRUNK_DESIGN); echo "trunk-source: $(TRUNK_PATCH) changes rtl/, which release 1.2 keeps as in 1.1"; exit 1; fi
	@rm -rf $(TRUNK_STAGING)
	@mkdir -p $(TRUNK_STAGING) $(TRUNK_SRC)
	@cp -R $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(TRUNK_STAGING)/
	@find $(TRUNK_STAGING) \( -name __pycache__ -o -name '*.pyc' \) -prune -exec rm -rf {} +
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(TRUNK_STAGING) -i $(CURDIR)/$(TRUNK_PATCH) \
	    > $(TRUNK_STAGING).log 2>&1 \
	|| { cat $(TRUNK_STAGING).log; rm -f $(TRUNK_DESIGN); echo "trunk-source: $(TRUNK_PATCH) does not apply to the 1.1 sources"; exit 1; }
	@echo "trunk-source: applied $(TRUNK_PATCH)"
	@if find $(TRUNK_STAGING) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	    rm -f $(TRUNK_DESIGN); echo "trunk-source: the patch left rejects or backups"; exit 1; fi
	@rsync -rc --delete $(TRUNK_STAGING)/ $(TRUNK_SRC)/
	@rm -rf $(TRUNK_STAGING) $(TRUNK_STAGING).log
	@$(PYTHON) -c '$(TRUNK_DESIGN_PATHS)' $(TRUNK_SRC) $(TRUNK_SRC)/design.json > $(TRUNK_DESIGN).new \
	    || { rm -f $(TRUNK_DESIGN).new $(TRUNK_DESIGN); exit 1; }
	@cmp -s $(TRUNK_DESIGN).new $(TRUNK_DESIGN) && rm $(TRUNK_DESIGN).new || mv $(TRUNK_DESIGN).new $(TRUNK_DESIGN)

trunk-bench: trunk-source ## the 1.2 testbench, every run, through the sign-off command
	@test "$(BUILD)" = build || { echo "trunk-bench: signoff/awg-1.2.toml reads build/trunk, so BUILD must be build"; exit 1; }
	signoff run signoff/awg-1.2.toml --only design,bench --out $(BUILD)/signoff/trunk-function

# The mux bench on the 1.2 copy. It does not remake the copy, because a fault
# planted in the copy must stay in it.
trunk-mux-bench:
	@test -f $(TRUNK_SRC)/rtl/awg_core_clock_mux.sv || { echo "trunk-mux-bench: no 1.2 sources, run make trunk-source"; exit 1; }
	$(MAKE) --no-print-directory mux-bench MUX_RTL="$(TRUNK_SRC)/rtl/awg_core_clock_mux.sv $(TRUNK_SRC)/rtl/awg_sync.sv"
