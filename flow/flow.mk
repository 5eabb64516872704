# ======================================================================
# flow.mk: make rules of the physical flow
# ======================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

OUTLINE      ?= base
THREADS      ?= 6
PLACE_EFFORT ?= full

PDK_ROOT   ?= /opt/pdk
PYTHON_EXE ?= python3
FLOW_HOME  ?= /opt/orfs/flow

BUILD_DIR  := build/vsd
RESULT_DIR := $(BUILD_DIR)/$(OUTLINE)$(if $(filter quick,$(PLACE_EFFORT)),-quick)
VIEWS_DIR  := $(BUILD_DIR)/views
SYNTH_DIR  := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/vsd_synth.v

# The shorter outline starts from the base outline's scan netlist, which
# the base placement writes once its chains are stitched (DR-19).
ifeq ($(OUTLINE),short)
NETLIST    := $(BUILD_DIR)/base/4_scan.v
else
NETLIST    := $(SYNTH_NETLIST)
endif
SDC_FILE   := $(firstword $(wildcard constraints/flow.sdc) constraints/func.sdc)
FUNC_SDC   := constraints/func.sdc
SHIFT_SDC  := constraints/shift.sdc
SDC_INPUTS := $(SDC_FILE) $(FUNC_SDC) $(wildcard constraints/*.tcl)

# OpenROAD's pictures need no display
QT_QPA_PLATFORM := offscreen

export OUTLINE THREADS PLACE_EFFORT PDK_ROOT FLOW_HOME RESULT_DIR VIEWS_DIR NETLIST SDC_FILE FUNC_SDC SHIFT_SDC QT_QPA_PLATFORM

# ======================================================================
# Macro views
# ======================================================================

# The SRAM LEFs state no antenna gate area, so the router would see no
# antenna on their inputs; each input pin gets 0.06 um2. Their Liberty
# caps address and mask transitions at 0.04 ns, which no cell meets; the
# SDC sets the limit instead.
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACROS   := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS    := $(foreach macro,$(MACROS),$(VIEWS_DIR)/$(macro).lef $(VIEWS_DIR)/$(macro)_TT_1p8V_25C.lib)

$(VIEWS_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(VIEWS_DIR)/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

views: $(VIEWS)

# ======================================================================
# Stages
# ======================================================================

# A stage runs again when the content of its inputs or settings changes,
# never for a file's date alone, because the checkout is laid anew in
# every session while build/ is kept. Its stamp holds that hash and is
# rewritten only when the hash changes.
define content_stamp
	@mkdir -p $(@D)
	@{ sha1sum $(1); echo '$(2)'; } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_openroad
	@mkdir -p $(RESULT_DIR)/logs $(RESULT_DIR)/reports
	TIMEFORMAT='$(1): %R s'; time openroad -exit -no_init -threads $(THREADS) flow/$(1).tcl \
	  2>&1 | tee $(RESULT_DIR)/logs/$(1).log
endef

# Synthesis
RTL_FILES := $(sort $(wildcard rtl/*.sv))

$(SYNTH_DIR)/synth.stamp: FORCE
	$(call content_stamp,$(RTL_FILES) flow/synth.tcl)

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	@mkdir -p $(SYNTH_DIR)
	TMPDIR=/tmp SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_DIR) yosys -c flow/synth.tcl 2>&1 \
	  | tee $(SYNTH_DIR)/synth.log

ifeq ($(OUTLINE),short)
$(NETLIST):
	@echo "$@ is written by the base outline's placement: make place OUTLINE=base"; exit 1
endif

# Floorplan
$(RESULT_DIR)/2_floorplan.stamp: $(NETLIST) $(VIEWS) FORCE
	$(call content_stamp,$(NETLIST) $(VIEWS) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl,$(OUTLINE) $(THREADS))

$(RESULT_DIR)/2_floorplan.odb: $(RESULT_DIR)/2_floorplan.stamp
	$(call run_openroad,floorplan)

# Power grid
$(RESULT_DIR)/3_pdn.stamp: $(RESULT_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$(RESULT_DIR)/2_floorplan.stamp flow/setup.tcl flow/pdn.tcl)

$(RESULT_DIR)/3_pdn.odb: $(RESULT_DIR)/3_pdn.stamp
	$(call run_openroad,pdn)

# Placement
$(RESULT_DIR)/4_place.stamp: $(RESULT_DIR)/3_pdn.odb FORCE
	$(call content_stamp,$(RESULT_DIR)/3_pdn.stamp flow/setup.tcl flow/place.tcl flow/place_mirror.tcl flow/scan.tcl $(SDC_INPUTS))

$(RESULT_DIR)/4_place.odb: $(RESULT_DIR)/4_place.stamp
	$(call run_openroad,place)

# Global route, repair and antenna diodes
$(RESULT_DIR)/5_groute.stamp: $(RESULT_DIR)/4_cts.odb FORCE
	$(call content_stamp,$(RESULT_DIR)/4_cts.stamp flow/setup.tcl flow/groute.tcl $(SDC_INPUTS) $(SHIFT_SDC))

$(RESULT_DIR)/5_groute.odb: $(RESULT_DIR)/5_groute.stamp
	$(call run_openroad,groute)

# Detailed route
$(RESULT_DIR)/5_route.stamp: $(RESULT_DIR)/5_groute.odb FORCE
	$(call content_stamp,$(RESULT_DIR)/5_groute.stamp flow/setup.tcl flow/route.tcl $(SDC_INPUTS))

$(RESULT_DIR)/5_route.odb: $(RESULT_DIR)/5_route.stamp
	$(call run_openroad,route)

# Repair on the extracted wires of the routed database
$(RESULT_DIR)/5_eco.stamp: $(RESULT_DIR)/5_route.odb FORCE
	$(call content_stamp,$(RESULT_DIR)/5_route.stamp flow/setup.tcl flow/eco.tcl flow/eco_route.tcl $(SDC_INPUTS) $(SHIFT_SDC))

$(RESULT_DIR)/5_eco.odb: $(RESULT_DIR)/5_eco.stamp
	$(call run_openroad,eco)

# Clock leaves over their slew target, resized in place and rerouted
$(RESULT_DIR)/5_clock.stamp: $(RESULT_DIR)/5_eco.odb FORCE
	$(call content_stamp,$(RESULT_DIR)/5_eco.stamp flow/setup.tcl flow/clock_repair.tcl $(SDC_INPUTS))

$(RESULT_DIR)/5_clock.odb: $(RESULT_DIR)/5_clock.stamp
	$(call run_openroad,clock_repair)

# Fill, final database, netlist and parasitics
$(RESULT_DIR)/6_final.stamp: $(RESULT_DIR)/5_clock.odb FORCE
	$(call content_stamp,$(RESULT_DIR)/5_clock.stamp flow/setup.tcl flow/finish.tcl $(SDC_INPUTS) $(SHIFT_SDC))

# One run writes all three; a plain rule with three targets ran the
# stage once for each.
$(RESULT_DIR)/6_final.odb $(RESULT_DIR)/6_final.def $(RESULT_DIR)/6_final.v &: $(RESULT_DIR)/6_final.stamp
	$(call run_openroad,finish)

# GDS: the DEF streamed with the cells' and the SRAMs' layouts. KLayout's
# technology file takes the LEFs by absolute path.
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_GDS     := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS     := $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
CELL_LEFS    := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

$(RESULT_DIR)/klayout.lyt: $(VIEWS)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
	  --output $@ --lef-files $(CELL_LEFS) $(filter %.lef,$(VIEWS)) --reference-dir $(RESULT_DIR)

$(RESULT_DIR)/6_final.gds: $(RESULT_DIR)/6_final.def $(RESULT_DIR)/klayout.lyt
	klayout -zz -rd design_name=vsd -rd in_def=$< -rd in_files="$(CELL_GDS) $(SRAM_GDS)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(RESULT_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(RESULT_DIR)/logs/gds.log

# Clock trees and repair
$(RESULT_DIR)/4_cts.stamp: $(RESULT_DIR)/4_place.odb FORCE
	$(call content_stamp,$(RESULT_DIR)/4_place.stamp flow/setup.tcl flow/cts.tcl flow/cts_mirror.tcl $(SDC_INPUTS) $(SHIFT_SDC))

$(RESULT_DIR)/4_cts.odb: $(RESULT_DIR)/4_cts.stamp
	$(call run_openroad,cts)

# ======================================================================
# Hand-off views
# ======================================================================

# The views are built from the final files as they stand. Their stamp
# hashes those files without naming them as prerequisites, so that the
# hand-off never runs a stage again, and a missing file fails it.
HANDOFF_DIR := $(RESULT_DIR)/views
CORNERS     := slow typical fast
FINAL_FILES := $(RESULT_DIR)/6_final.odb $(RESULT_DIR)/6_final.v $(RESULT_DIR)/6_final.gds \
               $(foreach corner,$(CORNERS),$(RESULT_DIR)/6_final_$(corner).spef)
RELEASED    := vsd.lef $(foreach corner,$(CORNERS),vsd_$(corner).lib)

$(RESULT_DIR)/handoff.stamp: $(VIEWS) FORCE
	$(call content_stamp,$(FINAL_FILES) $(VIEWS) flow/views.tcl flow/handoff_sdc.tcl $(SDC_INPUTS) $(SHIFT_SDC))

# Abstract and timing models, one corner a session, then one stand-alone
# SDC for each mode, and copies of the netlist, parasitics and GDS. The
# abstract is written in the second session, so it is removed again if a
# later step fails, or the next run would take the views as complete.
$(HANDOFF_DIR)/vsd.lef: $(RESULT_DIR)/handoff.stamp
	@mkdir -p $(HANDOFF_DIR) $(RESULT_DIR)/logs
	rm -f $(HANDOFF_DIR)/*
	for corner in $(CORNERS); do \
	  TIMEFORMAT="views $$corner: %R s"; time VIEW_CORNER=$$corner openroad -exit -no_init -threads $(THREADS) \
	    flow/views.tcl 2>&1 | tee $(RESULT_DIR)/logs/views_$$corner.log || { rm -f $@; exit 1; }; \
	done
	openroad -exit -no_init flow/handoff_sdc.tcl 2>&1 | tee $(RESULT_DIR)/logs/handoff_sdc.log || { rm -f $@; exit 1; }
	cp $(filter-out %.odb,$(FINAL_FILES)) $(HANDOFF_DIR)/ || { rm -f $@; exit 1; }

# Abstract and timing models of the release, committed under views/ and
# held equal to the built ones by sign-off ([[rebuilt]])
release-views: $(HANDOFF_DIR)/vsd.lef
	@mkdir -p views/$(OUTLINE)
	cp $(addprefix $(HANDOFF_DIR)/,$(RELEASED)) views/$(OUTLINE)/

# Each view read once as the top reads it: the netlist flat at the slow
# and fast corners with the hand-off SDC and then with the project's,
# the abstract and each timing model under a wrapper with the func SDC
# and, once, the shift SDC, and the GDS in KLayout. A message while an
# SDC is read fails the check.
READ_BACK_DIR  := $(RESULT_DIR)/read_back
READ_BACK_LOGS := $(foreach read,netlist_slow project_slow netlist_fast project_fast \
                    $(foreach corner,$(CORNERS),model_$(corner)) model_shift_slow,$(read).log)
read_back = READ_BACK_LABEL=$(1) openroad -exit -no_init -threads $(THREADS) flow/read_back.tcl 2>&1 \
  | tee $(READ_BACK_DIR)/$(1).log

handoff-check: $(HANDOFF_DIR)/vsd.lef
	rm -rf $(READ_BACK_DIR)
	@mkdir -p $(READ_BACK_DIR)
	for corner in slow fast; do \
	  export VIEW_CORNER=$$corner VIEW_MODE=func READ_BACK=netlist; \
	  $(call read_back,netlist_$$corner); \
	  READ_BACK_SDC=$(FUNC_SDC) READ_BACK_AGAINST=netlist_$$corner $(call read_back,project_$$corner); \
	done
	for corner in $(CORNERS); do \
	  export VIEW_CORNER=$$corner VIEW_MODE=func READ_BACK=model; \
	  against=$$([ $$corner = typical ] || echo READ_BACK_AGAINST=netlist_$$corner); \
	  env $$against $(call read_back,model_$$corner); \
	done
	VIEW_CORNER=slow VIEW_MODE=shift READ_BACK=model $(call read_back,model_shift_slow)
	for log in $(READ_BACK_DIR)/*.log; do \
	  if sed -n '/^Reading /,/^Read /p' $$log | grep -iE 'warning|error'; then \
	    echo "$$log: message while reading the SDC"; exit 1; fi; \
	  grep -q '^Port paths' $$log || { echo "$$log: no port paths"; exit 1; }; \
	done
	klayout -b -rd gds=$(HANDOFF_DIR)/6_final.gds -rd lef=$(HANDOFF_DIR)/vsd.lef -r flow/read_back.py 2>&1 \
	  | tee $(READ_BACK_DIR)/gds.rpt
	cd $(READ_BACK_DIR) && grep -h '^Abstract\|^Timing model\|^Port paths\|^Slack against' $(READ_BACK_LOGS) \
	  | awk '!seen[$$0]++' | cat - gds.rpt > summary.rpt

# Pin table of the final database, as reStructuredText. The database
# is read as it stands, as for the hand-off.
pin-table:
	@mkdir -p $(RESULT_DIR)/reports $(RESULT_DIR)/logs
	PIN_ODB=$(RESULT_DIR)/6_final.odb PIN_TABLE=$(RESULT_DIR)/reports/pin_table.rst openroad -exit -no_init flow/pin_table.tcl 2>&1 \
	  | tee $(RESULT_DIR)/logs/pin_table.log

.PHONY: release-views handoff-check pin-table

synth:     $(SYNTH_NETLIST)
floorplan: $(RESULT_DIR)/2_floorplan.odb
pdn:       $(RESULT_DIR)/3_pdn.odb
place:     $(RESULT_DIR)/4_place.odb
cts:       $(RESULT_DIR)/4_cts.odb
groute:    $(RESULT_DIR)/5_groute.odb
route:     $(RESULT_DIR)/5_route.odb
eco:       $(RESULT_DIR)/5_eco.odb
clock:     $(RESULT_DIR)/5_clock.odb
finish:    $(RESULT_DIR)/6_final.odb
gds:       $(RESULT_DIR)/6_final.gds
handoff:   $(HANDOFF_DIR)/vsd.lef

# ======================================================================
# Checks
# ======================================================================

# Floorplan and scan targets on a saved stage
CHECK_STAGE ?= 4_place

check-floorplan: $(RESULT_DIR)/$(CHECK_STAGE).odb
	CHECK_ODB=$< openroad -exit -no_init flow/check_floorplan.tcl 2>&1 \
	  | tee $(RESULT_DIR)/reports/check_floorplan_$(CHECK_STAGE).rpt

# Clock tree of a stage with a built tree
CLOCK_STAGE ?= 4_cts

clock-report: $(RESULT_DIR)/$(CLOCK_STAGE).odb
	@mkdir -p $(RESULT_DIR)/reports
	STAGE=$(CLOCK_STAGE) openroad -exit -no_init -threads $(THREADS) flow/report_clock_tree.tcl 2>&1 \
	  | tee $(RESULT_DIR)/reports/clock_tree_$(CLOCK_STAGE).rpt

# Pins of the short outline against the base outline. The short
# outline is built by its own make run, so a missing database fails
# inside the script.
KEPT_BASE  ?= $(BUILD_DIR)/base/6_final.odb
KEPT_SHORT ?= $(BUILD_DIR)/short/6_final.odb

kept-pins:
	@mkdir -p $(BUILD_DIR)/short/reports
	openroad -python -exit flow/check_kept_pins.py $(KEPT_BASE) $(KEPT_SHORT) 2>&1 \
	  | tee $(BUILD_DIR)/short/reports/kept_pins.rpt

# The placement and clock tree stages built again from the flow's own
# power-grid database in three processes that differ only in what a
# host can differ in: the environment, the processors that it may use
# and the processor features that the C library sees. Each layout must
# equal the flow's own, compared as DEF.
REPEAT_DIR := $(BUILD_DIR)/repeat-$(OUTLINE)

repeat-check: $(RESULT_DIR)/4_cts.odb
	flow/repeat_check.sh $(RESULT_DIR) $(REPEAT_DIR) 2>&1 | tee $(RESULT_DIR)/reports/repeat_check.rpt

FORCE:

.PHONY: views synth floorplan pdn place cts groute route eco clock finish gds handoff check-floorplan clock-report kept-pins repeat-check FORCE
