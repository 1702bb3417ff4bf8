# RELEASE 1.1 SOURCES
# The 1.1 sources are a copy of the tree with eco/*.patch applied in name
# order. The copy is built in a scratch folder on every call and only files
# whose contents differ are replaced, so a rule that depends on a copied file
# reruns only when that file really changed.

ECO_SRC := $(BUILD)/eco/src
ECO_DESIGN := $(BUILD)/eco/design.json
ECO_STAGING := $(BUILD)/eco/src.staging
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests design.json

# Paths in design.json are relative to the repository root. Every path of
# the RTL, the bench and the model gains the copy's folder as a prefix and
# must exist there. The spec moves only if the copy holds it.
ECO_DESIGN_PATHS := import json, os, sys; \
  src, design = sys.argv[1], json.load(open(sys.argv[2])); \
  moved = lambda path: os.path.join(src, path); \
  bench = design["bench"]; \
  design.update(files=[moved(path) for path in design["files"]], inc=[moved(path) for path in design["inc"]]); \
  bench.update({key: [moved(path) for path in bench.get(key, [])] for key in ("files", "inc", "data")}); \
  design.update({"model": moved(design["model"])} if design.get("model") else {}); \
  design.update({"spec": moved(design["spec"])} if design.get("spec") and os.path.exists(moved(design["spec"])) else {}); \
  paths = design["files"] + design["inc"] + bench["files"] + bench["inc"] + bench["data"] + [design.get("model") or src]; \
  missing = [path for path in paths if not os.path.exists(path)]; \
  sys.exit("eco-source: not in the copy: " + " ".join(missing)) if missing else None; \
  json.dump(design, sys.stdout, indent=2); print()

ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json, os, sys; \
  design, src = sys.argv[1:]; built = os.path.exists(design); \
  files = json.load(open(design if built else "design.json"))["files"]; \
  print(" ".join(files if built else [os.path.join(src, path) for path in files]))' $(ECO_DESIGN) $(ECO_SRC))

.PHONY: eco-source eco-bench eco-mux-bench

eco-source: ## the 1.1 sources: the tree with eco/*.patch applied, in build/eco/src, and build/eco/design.json
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: no patch in eco/"; exit 1; }
	@rm -rf $(ECO_STAGING)
	@mkdir -p $(ECO_STAGING) $(ECO_SRC)
	@cp -R $(ECO_COPIED) $(ECO_STAGING)/
	@find $(ECO_STAGING) \( -name __pycache__ -o -name '*.pyc' \) -prune -exec rm -rf {} +
	@for file in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_STAGING) -i $(CURDIR)/$$file \
	        > $(ECO_STAGING).log 2>&1 \
	    || { cat $(ECO_STAGING).log; rm -f $(ECO_DESIGN); echo "eco-source: $$file does not apply to the tree"; exit 1; }; \
	    echo "eco-source: applied $$file"; \
	done
	@if find $(ECO_STAGING) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	    rm -f $(ECO_DESIGN); echo "eco-source: the patches left rejects or backups"; exit 1; fi
	@rsync -rc --delete $(ECO_STAGING)/ $(ECO_SRC)/
	@rm -rf $(ECO_STAGING) $(ECO_STAGING).log
	@$(PYTHON) -c '$(ECO_DESIGN_PATHS)' $(ECO_SRC) $(ECO_SRC)/design.json > $(ECO_DESIGN).new \
	    || { rm -f $(ECO_DESIGN).new $(ECO_DESIGN); exit 1; }
	@cmp -s $(ECO_DESIGN).new $(ECO_DESIGN) && rm $(ECO_DESIGN).new || mv $(ECO_DESIGN).new $(ECO_DESIGN)

eco-bench: eco-source ## the 1.1 testbench, every run, through the sign-off command
	@test "$(BUILD)" = build || { echo "eco-bench: signoff/awg-1.1.toml reads build/eco, so BUILD must be build"; exit 1; }
	signoff run signoff/awg-1.1.toml --only design,bench --out $(BUILD)/signoff/eco-function

# The mux bench on the copy. It does not remake the copy, because a fault
# planted in the copy must stay in it.
eco-mux-bench:
	@test -f $(ECO_SRC)/rtl/awg_core_clock_mux.sv || { echo "eco-mux-bench: no 1.1 sources, run make eco-source"; exit 1; }
	$(MAKE) --no-print-directory mux-bench MUX_RTL="$(ECO_SRC)/rtl/awg_core_clock_mux.sv $(ECO_SRC)/rtl/awg_sync.sv"
