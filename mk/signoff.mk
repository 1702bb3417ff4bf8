# SIGN-OFF
# Rebuilds every stage that is out of date, up to the ECO's layout, then runs
# the sign-off command in every mode and corner and the project's own checks.
# The command's verdict and the own checks are both reported; either failing
# fails the target.

SIGNOFF_JOBS ?= $(THREADS)

.PHONY: signoff signoff-only
signoff: eco ## the whole flow to GDS and the ECO, then sign-off and the own checks
	$(MAKE) --no-print-directory signoff-only

signoff-only: ## sign-off and the own checks on the layout as it stands
	@status=0; \
	signoff run signoff/awg.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
