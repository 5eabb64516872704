# ======================================================================
# flow.mk: make rules of the physical flow
# ======================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

OUTLINE ?= base
THREADS ?= 8

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

BUILD_DIR  := build/vsd
RESULT_DIR := $(BUILD_DIR)/$(OUTLINE)
VIEWS_DIR  := $(BUILD_DIR)/views
SYNTH_DIR  := $(BUILD_DIR)/synth
NETLIST    := $(SYNTH_DIR)/vsd_synth.v
SDC_FILE   := $(firstword $(wildcard constraints/flow.sdc) constraints/func.sdc)
FUNC_SDC   := constraints/func.sdc
SDC_INPUTS := $(SDC_FILE) $(FUNC_SDC) $(wildcard constraints/*.tcl)

# OpenROAD's pictures need no display
QT_QPA_PLATFORM := offscreen

export OUTLINE THREADS PDK_ROOT FLOW_HOME RESULT_DIR VIEWS_DIR NETLIST SDC_FILE FUNC_SDC QT_QPA_PLATFORM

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

$(SYNTH_DIR)/vsd_synth.v: $(SYNTH_DIR)/synth.stamp
	@mkdir -p $(SYNTH_DIR)
	TMPDIR=/tmp SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_DIR) yosys -c flow/synth.tcl 2>&1 \
	  | tee $(SYNTH_DIR)/synth.log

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
	$(call content_stamp,$(RESULT_DIR)/3_pdn.stamp flow/setup.tcl flow/place.tcl flow/scan.tcl $(SDC_INPUTS))

$(RESULT_DIR)/4_place.odb: $(RESULT_DIR)/4_place.stamp
	$(call run_openroad,place)

# Global route
$(RESULT_DIR)/5_groute.stamp: $(RESULT_DIR)/4_place.odb FORCE
	$(call content_stamp,$(RESULT_DIR)/4_place.stamp flow/setup.tcl flow/groute.tcl $(SDC_INPUTS))

$(RESULT_DIR)/5_groute.odb: $(RESULT_DIR)/5_groute.stamp
	$(call run_openroad,groute)

synth:     $(NETLIST)
floorplan: $(RESULT_DIR)/2_floorplan.odb
pdn:       $(RESULT_DIR)/3_pdn.odb
place:     $(RESULT_DIR)/4_place.odb
groute:    $(RESULT_DIR)/5_groute.odb

# ======================================================================
# Checks
# ======================================================================

check-floorplan: $(RESULT_DIR)/4_place.odb
	openroad -exit -no_init flow/check_floorplan.tcl 2>&1 | tee $(RESULT_DIR)/reports/check_floorplan.rpt

FORCE:

.PHONY: views synth floorplan pdn place groute check-floorplan FORCE
