# SIGNOFF
# Rebuilds every stage that is out of date, up to the ECO's layout, writes
# the hand-off views of that layout, then runs the sign-off command in every
# mode and corner and the project's own checks on it, and reads the views
# back. The views come first because sign-off holds the committed LEF and
# Liberty equal to the ones just built. The command's verdict, the own checks
# and the views are all reported; any of them failing fails the target.
# Another layout is judged with, for example, make signoff-only
# SIGNOFF_STAGE=6_final.
#
# Release 1.1 is a functional ECO on release 1.0's final layout, and release
# 1.2 a metal-only change on 1.1's, so the same target then makes each
# change's layout and signs it off with its own configuration. Each release's
# sign-off runs beside the next change's layout stages, which read the same
# database.

SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_STAGE ?= 7_eco

.PHONY: signoff signoff-only signoff-1.0 signoff-1.1 signoff-1.2 eco-views eco-views-check eco-signoff-only \
  trunk-views trunk-views-check trunk-signoff-only trunk-own-checks trunk-handoff-check
signoff: eco ## the whole flow to GDS and both ECOs, then sign-off, the own checks and the hand-off views, for 1.0, 1.1 and 1.2
	@status=0; \
	$(MAKE) --no-print-directory -j2 -Otarget signoff-1.0 eco-layout || status=1; \
	$(MAKE) --no-print-directory -j2 -Otarget signoff-1.1 trunk-layout || status=1; \
	$(MAKE) --no-print-directory signoff-1.2 || status=1; \
	exit $$status

signoff-1.0: ## views, sign-off, own checks and view read-back of the 1.0 layout as it stands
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

# RELEASE 1.1
# The ECO's views, reports and own checks have folders of their own, and
# the own checks read the patched RTL.
ECO_STAGE ?= 9_eco
ECO_VIEW_VARS = VIEWS=$(BUILD)/eco/views VIEW_STAGE=$(BUILD)/eco/$(ECO_STAGE) SIGNOFF_REPORTS=$(BUILD)/signoff/awg-1.1
ECO_OWN_VARS = OWN_DIR=$(BUILD)/eco/ownchecks OWN_FLOW_DIR=$(BUILD)/eco OWN_STAGE=$(ECO_STAGE) \
  OWN_FLOORPLAN_DB=$(BUILD)/flow/scan_swap.odb RTL_FILES="$(ECO_RTL_FILES)"

signoff-1.1: ## views, sign-off, own checks and view read-back of the 1.1 ECO layout as it stands
	@status=0; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	$(MAKE) --no-print-directory eco-signoff-only || status=1; \
	$(MAKE) --no-print-directory eco-views-check || status=1; \
	exit $$status

eco-views: eco-source
	$(MAKE) --no-print-directory views $(ECO_VIEW_VARS)

eco-views-check: eco-source
	$(MAKE) --no-print-directory views-check $(ECO_VIEW_VARS)

eco-signoff-only: eco-source
	@status=0; \
	signoff run signoff/awg-1.1.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO_OWN_VARS) || status=1; \
	exit $$status

# RELEASE 1.2
# The trunk change keeps the 1.1 RTL, and its bench carries the tests of the
# test-only patch. The width check stands beside the own checks, because
# sign-off's routing check does not judge the technology's width table.
TRUNK_STAGE ?= 11_trunk
TRUNK_VIEW_VARS = VIEWS=$(BUILD)/trunk/views VIEW_STAGE=$(BUILD)/trunk/$(TRUNK_STAGE) SIGNOFF_REPORTS=$(BUILD)/signoff/awg-1.2
TRUNK_OWN_VARS = OWN_DIR=$(BUILD)/trunk/ownchecks OWN_FLOW_DIR=$(BUILD)/trunk OWN_STAGE=$(TRUNK_STAGE) \
  OWN_FLOORPLAN_DB=$(BUILD)/flow/scan_swap.odb RTL_FILES="$(TRUNK_RTL_FILES)"

signoff-1.2: ## views, sign-off, own checks and view read-back of the 1.2 trunk layout as it stands
	@status=0; \
	$(MAKE) --no-print-directory trunk-views || status=1; \
	$(MAKE) --no-print-directory trunk-signoff-only || status=1; \
	$(MAKE) --no-print-directory trunk-views-check || status=1; \
	exit $$status

trunk-views: trunk-source
	$(MAKE) --no-print-directory views $(TRUNK_VIEW_VARS)

trunk-views-check: trunk-source
	$(MAKE) --no-print-directory views-check $(TRUNK_VIEW_VARS)

trunk-signoff-only: trunk-source
	@status=0; \
	signoff run signoff/awg-1.2.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory trunk-own-checks || status=1; \
	exit $$status

trunk-own-checks: trunk-source ## the own checks and the width check on the 1.2 layout
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(TRUNK_OWN_VARS) || status=1; \
	$(MAKE) --no-print-directory trunk-widths || status=1; \
	exit $$status

trunk-handoff-check: trunk-views ## the resolved SDCs of the 1.2 layout, each port's slacks against the source constraints'
	$(MAKE) --no-print-directory handoff-check $(TRUNK_VIEW_VARS)
