# SIGNOFF
# Rebuilds every stage that is out of date, up to the final layout, writes
# the hand-off views of that layout, then runs the sign-off command in every
# mode and corner and the project's own checks on it, and reads the views
# back. The views come first because sign-off holds the committed LEF and
# Liberty equal to the ones just built. The command's verdict, the own checks
# and the views are all reported; any of them failing fails the target.
# Another layout is judged with, for example, make signoff-only
# SIGNOFF_STAGE=6_final.

SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_STAGE ?= 7_eco

.PHONY: signoff signoff-only
signoff: eco ## the whole flow to GDS, then sign-off, the own checks and the hand-off views
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory signoff-only || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	exit $$status

signoff-only: ## sign-off and the own checks on the layout as it stands (SIGNOFF_STAGE picks it)
	@status=0; \
	signoff run signoff/awg.toml -D stage=$(SIGNOFF_STAGE) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_STAGE=$(SIGNOFF_STAGE) || status=1; \
	exit $$status
