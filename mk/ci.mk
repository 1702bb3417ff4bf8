# CONTINUOUS INTEGRATION
# Each step must pass; the last line counts them in the form that CI reads.

CI_STEPS := tables-check model-check bench-cases-check mux-bench signoff-function flow-gpl early check-floorplan

.PHONY: ci signoff-function
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-function:
	signoff run signoff/awg.toml --only $(SIGNOFF_FUNCTION_CHECKS)

SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: tables-check
tables-check:
	$(MAKE) --no-print-directory tables CHECK=1
