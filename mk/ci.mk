# CONTINUOUS INTEGRATION
# Each step must pass; the last line counts them in the form that CI reads.
# The function checks of 1.0, those of the 1.1 and 1.2 sources, and the
# placement flow share no files, so they run as three lanes side by side,
# each step of a lane in order, and each lane's output is printed once it
# ends.

CI_FUNCTION_STEPS := tables-check model-check bench-cases-check mux-bench signoff-function
CI_ECO_STEPS := eco-source eco-function trunk-source trunk-function
CI_FLOW_STEPS := flow-gpl early check-floorplan
CI_STEPS := $(CI_FUNCTION_STEPS) $(CI_ECO_STEPS) $(CI_FLOW_STEPS)
CI_DIR := $(BUILD)/ci
CI_JOBS ?= 6

.PHONY: ci ci-lane signoff-function eco-function trunk-function
ci:
	@mkdir -p $(CI_DIR); \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_FUNCTION_STEPS)" > $(CI_DIR)/function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_ECO_STEPS)" > $(CI_DIR)/eco.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_FLOW_STEPS)" > $(CI_DIR)/flow.log 2>&1 & flow=$$!; \
	wait $$function; wait $$eco; wait $$flow; \
	cat $(CI_DIR)/function.log $(CI_DIR)/eco.log $(CI_DIR)/flow.log; \
	passed=$$(grep -c '^ci-step: .* passed$$' $(CI_DIR)/function.log $(CI_DIR)/eco.log $(CI_DIR)/flow.log | awk -F: '{n += $$2} END {print n}'); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A step that never reports counts as failed, so a lane that dies early
# cannot pass.
ci-lane:
	@for step in $(CI_LANE); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then echo "ci-step: $$step passed"; else echo "ci-step: $$step failed"; fi; \
	done

signoff-function:
	signoff run signoff/awg.toml --only $(SIGNOFF_FUNCTION_CHECKS) -j $(CI_JOBS) --out $(BUILD)/signoff/function

SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# The 1.1 configuration reads the patched copy that eco-source writes, and
# the 1.2 configuration the copy with the test patch. The RTL of the two is
# the same, so mutants and coverage run on the 1.2 bench only.
eco-function:
	signoff run signoff/awg-1.1.toml --only $(ECO_FUNCTION_CHECKS) -j $(CI_ECO_JOBS) --out $(BUILD)/signoff/eco-function

trunk-function:
	signoff run signoff/awg-1.2.toml --only $(TRUNK_FUNCTION_CHECKS) -j $(CI_ECO_JOBS) --out $(BUILD)/signoff/trunk-function

ECO_FUNCTION_CHECKS ?= design,bench
TRUNK_FUNCTION_CHECKS ?= design,bench,mutants,coverage
CI_ECO_JOBS ?= 4

.PHONY: tables-check
tables-check:
	$(MAKE) --no-print-directory tables CHECK=1
