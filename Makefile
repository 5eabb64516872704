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
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/function

early: $(RESULT_DIR)/4_place.odb
	signoff run $(CONFIG) --early $< -j $(THREADS) --out build/signoff/early-$(OUTLINE)

# Layout picture of a saved stage for a run record
STAGE   ?= 4_place
PICTURE ?= $(RESULT_DIR)/reports/$(STAGE)_small.png

picture: $(RESULT_DIR)/$(STAGE).odb
	STAGE=$(STAGE) PICTURE=$(PICTURE) openroad -exit -no_init flow/picture.tcl

# ======================================================================
# Continuous integration
# ======================================================================

ci: model-check function place early check-floorplan
