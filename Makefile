# ======================================================================
# Makefile: decoder model, tests, flow and sign-off
# ======================================================================

THREADS ?= 8
CONFIG  ?= signoff/vsd.toml

include flow/flow.mk

.PHONY: cases model-check function early check-floorplan picture ci signoff

# ======================================================================
# Model and test cases
# ======================================================================

cases:
	python3 model/make_cases.py

model-check:
	python3 model/vsd_model.py --check

# ======================================================================
# Sign-off groups used while working
# ======================================================================

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

early: $(RESULT_DIR)/4_place.odb
	signoff run $(CONFIG) --early $< -j $(THREADS) --out build/signoff/early-$(OUTLINE)

# Layout picture of a saved stage for a run record
STAGE   ?= 4_place
PICTURE ?= $(RESULT_DIR)/reports/$(STAGE)_small.png

picture: $(RESULT_DIR)/$(STAGE).odb
	STAGE=$(STAGE) PICTURE=$(PICTURE) openroad -exit -no_init flow/picture.tcl

# ======================================================================
# Netlist simulations
# ======================================================================

NETLIST_FINAL ?= $(RESULT_DIR)/6_final.v

scan-shift: $(NETLIST_FINAL)
	@mkdir -p $(RESULT_DIR)/reports
	python3 flow/scan_shift.py $(NETLIST_FINAL) 2>&1 | tee $(RESULT_DIR)/reports/scan_shift.rpt

four-state: $(NETLIST_FINAL)
	@mkdir -p $(RESULT_DIR)/reports
	flow/four_state.sh $(NETLIST_FINAL) 2>&1 | tee $(RESULT_DIR)/reports/four_state.rpt

.PHONY: scan-shift four-state

# ======================================================================
# Continuous integration
# ======================================================================

# The flow runs through a quick placement in a folder of its own (see
# flow/place.tcl), so that CI stays near 20 minutes.
ci: model-check function
	$(MAKE) --no-print-directory place early check-floorplan PLACE_EFFORT=quick

# ======================================================================
# Sign-off
# ======================================================================

# Every result from the netlist to the GDS, then the command and the
# project's own scripts on the final database and netlist. Each step runs
# even when one before it failed, and the target fails if any did. It
# takes hours and runs outside CI.
SIGNOFF_JOBS  ?= $(THREADS)
SIGNOFF_FLAGS ?=

signoff: $(RESULT_DIR)/6_final.gds $(RESULT_DIR)/6_final.v
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/vsd || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	exit $$status
