# ======================================================================
# Makefile: decoder model, tests, flow and sign-off
# ======================================================================

THREADS ?= 6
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

NETLIST_SCRIPTS ?= flow

scan-shift: $(NETLIST_FINAL)
	@mkdir -p $(RESULT_DIR)/reports
	python3 $(NETLIST_SCRIPTS)/scan_shift.py $(NETLIST_FINAL) 2>&1 | tee $(RESULT_DIR)/reports/scan_shift.rpt

four-state: $(NETLIST_FINAL)
	@mkdir -p $(RESULT_DIR)/reports
	$(NETLIST_SCRIPTS)/four_state.sh $(NETLIST_FINAL) 2>&1 | tee $(RESULT_DIR)/reports/four_state.rpt

# The reset split check runs on the RTL, with forces inside the bridge
# that a netlist would not keep. SPLIT_SOURCE points it at another tree.
SPLIT_SOURCE ?= .

reset-split:
	flow/reset_split.sh $(SPLIT_SOURCE)

.PHONY: scan-shift four-state reset-split

# ======================================================================
# Continuous integration
# ======================================================================

# The flow runs through a quick placement in a folder of its own (see
# flow/place.tcl), so that CI stays near 20 minutes.
ci: model-check function reset-split
	$(MAKE) --no-print-directory place early check-floorplan PLACE_EFFORT=quick

# ======================================================================
# Sign-off
# ======================================================================

# Both outlines from the netlist to the GDS, side by side, then the
# command and the project's own scripts on each final database and
# netlist, and the kept-pin comparison. Each step runs even when one
# before it failed, and the target fails if any did. It takes hours and
# runs outside CI.
SIGNOFF_JOBS  ?= $(THREADS)
SIGNOFF_FLAGS ?=
CONFIG_base   := signoff/vsd.toml
CONFIG_short  := signoff/vsd_short.toml

signoff:
	status=0; \
	$(MAKE) --no-print-directory synth views || status=1; \
	$(MAKE) --no-print-directory -o $(SYNTH_NETLIST) place OUTLINE=base || status=1; \
	$(MAKE) --no-print-directory -k -j 2 layout-base layout-short || status=1; \
	$(MAKE) --no-print-directory -k -j 2 judge-base judge-short || status=1; \
	$(MAKE) --no-print-directory -o $(KEPT_BASE) -o $(KEPT_SHORT) kept-pins || status=1; \
	exit $$status

# The netlist is built once, ahead of the two flows, which would
# otherwise both renew its stamp. The base placement runs first, since
# it writes the scan netlist from which the shorter outline starts.
layout-%:
	$(MAKE) --no-print-directory -o $(SYNTH_NETLIST) gds finish OUTLINE=$*

# A missing result is not built again here: the check that reads it fails.
# The hand-off views come first, because sign-off holds the committed
# abstract and timing models equal to them.
JUDGED := -o $(RESULT_DIR)/6_final.odb -o $(RESULT_DIR)/6_final.v -o $(RESULT_DIR)/6_final.gds

judge-%:
	$(MAKE) --no-print-directory judge OUTLINE=$*

JUDGE_OUT ?= build/signoff/$(OUTLINE)

judge:
	status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run $(CONFIG_$(OUTLINE)) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(JUDGE_OUT) \
	  > $(RESULT_DIR)/reports/signoff.rpt 2>&1 || status=1; \
	tail -n 3 $(RESULT_DIR)/reports/signoff.rpt; \
	$(MAKE) --no-print-directory $(JUDGED) check-floorplan CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory $(JUDGED) clock-report CLOCK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory $(JUDGED) scan-shift || status=1; \
	$(MAKE) --no-print-directory $(JUDGED) four-state || status=1; \
	exit $$status

.PHONY: judge
