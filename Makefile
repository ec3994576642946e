# ----------------------------------------------------------------------
# Makefile: Lunette-BSF build, checks and sign-off
# ----------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DEFAULT_GOAL := ci

SIGNOFF_CFG  := signoff/bsf.toml
SIGNOFF_OUT  := build/signoff
SIGNOFF_JOBS ?= 8

include Makefile.flow
-include Makefile.route
include Makefile.checks

.PHONY: ci bench mutants early signoff signoff_run picture

# ---- function --------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CFG) --only coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mutants

# ---- constraints on the placed design --------------------------------

early: $(B)/3_3_place.odb
	signoff run $(SIGNOFF_CFG) --early $(B)/3_3_place.odb --out $(SIGNOFF_OUT)/early

# ---- continuous integration ------------------------------------------

# Function checks, the RTL scan test with its failing case, the flow
# through placement with its own stops, the floorplan and scan rules with
# their failing case, and the early sign-off
ci: bench mutants check_scan_test case_scan_test_checks_live flow floorplan_check_bad flow_checks_bad early
	@echo "ci: 8 passed, 0 failed"

# ---- full sign-off ---------------------------------------------------

# SIGNOFF_FLAGS passes --record or --release to the command
signoff_run:
	signoff run $(SIGNOFF_CFG) -D build=$(B) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bsf $(SIGNOFF_FLAGS)

# The flow to GDS, then the command, every own check and the comparison of
# the early models with flat timing, whatever fails first
signoff: route_flow
	@status=0; \
	$(MAKE) --no-print-directory signoff_run || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory views_compare || status=1; \
	exit $$status

# ---- datasheet figures -----------------------------------------------

# The integration datasheet's figures that the hand-off views carry
DATASHEET_VIEWS ?= views

.PHONY: datasheet_figures
datasheet_figures:
	python3 flow/datasheet_figures.py $(DATASHEET_VIEWS)

# ---- layout picture --------------------------------------------------

# The picture in runs/ is generated here from the newest clock-tree database
picture: $(B)/4_cts.odb
	BSF_PICTURE_STAGE=4_cts QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	cp $(B)/reports/layout_4_cts.png runs/layout.png
