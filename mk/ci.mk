# CONTINUOUS INTEGRATION
# Each step must pass; the last line counts them in the form that CI reads.
# The function checks and the placement flow share no files, so they run as
# two lanes side by side, each step of a lane in order, and each lane's
# output is printed once it ends.

CI_FUNCTION_STEPS := tables-check model-check bench-cases-check mux-bench split-bench signoff-function
CI_FLOW_STEPS := flow-gpl early check-floorplan
CI_STEPS := $(CI_FUNCTION_STEPS) $(CI_FLOW_STEPS)
CI_DIR := $(BUILD)/ci
CI_JOBS ?= 6

.PHONY: ci ci-lane signoff-function
ci:
	@mkdir -p $(CI_DIR); \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_FUNCTION_STEPS)" > $(CI_DIR)/function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_FLOW_STEPS)" > $(CI_DIR)/flow.log 2>&1 & flow=$$!; \
	wait $$function; wait $$flow; \
	cat $(CI_DIR)/function.log $(CI_DIR)/flow.log; \
	passed=$$(grep -c '^ci-step: .* passed$$' $(CI_DIR)/function.log $(CI_DIR)/flow.log | awk -F: '{n += $$2} END {print n}'); \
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

.PHONY: tables-check
tables-check:
	$(MAKE) --no-print-directory tables CHECK=1
