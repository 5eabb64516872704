# ======================================================================
# eco.mk: release 1.1, the frame interrupt as an ECO
# ======================================================================

# The released sources stay as they are. The patch is applied to a copy
# under build/eco/src, which is synthesized only to give the
# equivalence check its reference netlist, and the change itself is
# made by eco/eco.tcl on each outline's released final database.
ECO_DIR    := build/eco
ECO_SRC    := $(ECO_DIR)/src
ECO_PATCH  := eco/release-1.1.patch
ECO_SYNTH  := $(ECO_DIR)/synth/vsd_synth.v
ECO_RESULT := $(ECO_DIR)/$(OUTLINE)
ECO_NETLIST_SCRIPTS := flow/scan_shift.py flow/check_chains.py flow/four_state.sh
ECO_COPIED := $(RTL_FILES) $(sort $(wildcard tb/*)) $(sort $(wildcard model/*.py)) $(ECO_NETLIST_SCRIPTS)

# Sub-makes on the ECO's results: the flow's own rules for fill, GDS,
# hand-off and checks, with every result folder under build/eco. The
# netlist simulations run from the patched copy, whose testbenches are
# those of release 1.1 (DR-21).
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) VIEWS_DIR=$(VIEWS_DIR) OUTLINE=$(1) \
  NETLIST_SCRIPTS=$(ECO_SRC)/flow

.PHONY: eco-src eco-synth eco-difference eco-database eco-layout eco-handoff eco-function eco-signoff

# The rules that make the patched copy, its netlist and the ECO'd
# databases are left out of the sub-makes, whose flow rules name the
# same files.
ifneq ($(BUILD_DIR),$(ECO_DIR))

# ======================================================================
# Patched copy and its reference netlist
# ======================================================================

$(ECO_SRC)/src.stamp: FORCE
	$(call content_stamp,$(ECO_PATCH) $(ECO_COPIED))

$(ECO_SRC)/applied: $(ECO_SRC)/src.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/flow
	mkdir -p $(ECO_SRC)/flow
	cp -r rtl tb model $(ECO_SRC)/
	cp $(ECO_NETLIST_SCRIPTS) $(ECO_SRC)/flow/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $(ECO_PATCH)
	touch $@

eco-src: $(ECO_SRC)/applied

ECO_RTL = $(ECO_SRC)/rtl/vsd_pkg.sv $(filter-out %/vsd_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

$(ECO_DIR)/synth/synth.stamp: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(ECO_SRC)/src.stamp flow/synth.tcl)

$(ECO_SYNTH): $(ECO_DIR)/synth/synth.stamp
	@mkdir -p $(@D)
	TMPDIR=/tmp SYNTH_SOURCES="$(abspath $(ECO_RTL))" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) \
	  yosys -c flow/synth.tcl 2>&1 | tee $(@D)/synth.log

eco-synth: $(ECO_SYNTH)

# Cells and nets in which the two synthesized netlists differ, from
# which the specification takes the ECO's ceilings. The registers named
# are those whose next state the patch changes.
ECO_CHANGED_REGISTERS := '\u_axi_regs.irq_reg' '\u_axi_regs.axi_rdata[0]_reg' '\u_axi_regs.axi_rdata[1]_reg'

eco-difference: $(ECO_SYNTH)
	python3 eco/netlist_difference.py $(SYNTH_NETLIST) $(ECO_SYNTH) $(ECO_CHANGED_REGISTERS) \
	  | tee $(ECO_DIR)/synth/difference.rpt

# ======================================================================
# ECO on a released database
# ======================================================================

# The ECO reads the outline's released 6_final.odb and its parasitics
# and writes 5_eco.odb under build/eco. Fill, the final database,
# netlist, parasitics, GDS and views then come from the flow's rules.
$(ECO_RESULT)/5_eco.stamp: FORCE
	$(call content_stamp,$(RESULT_DIR)/6_final.stamp eco/eco.tcl flow/setup.tcl flow/eco.tcl flow/eco_route.tcl flow/cts.tcl $(SDC_INPUTS) $(SHIFT_SDC),$(OUTLINE) $(THREADS))

$(ECO_RESULT)/5_eco.odb: $(ECO_RESULT)/5_eco.stamp
	@mkdir -p $(ECO_RESULT)/logs $(ECO_RESULT)/reports
	TIMEFORMAT='eco $(OUTLINE): %R s'; time RESULT_DIR=$(ECO_RESULT) RELEASE_DIR=$(RESULT_DIR) \
	  openroad -exit -no_init -threads $(THREADS) eco/eco.tcl 2>&1 | tee $(ECO_RESULT)/logs/eco.log

eco-database: $(ECO_RESULT)/5_eco.odb
endif

eco-layout-%:
	$(MAKE) --no-print-directory eco-database OUTLINE=$*
	$(call ECO_MAKE,$*) -o $(ECO_DIR)/$*/5_eco.odb finish gds

eco-handoff-%:
	$(call ECO_MAKE,$*) -o $(ECO_DIR)/$*/6_final.odb handoff

eco-handoff: eco-handoff-base eco-handoff-short

# Release 1.1's timing models, committed beside release 1.0's where they
# moved beyond the sign-off command's tolerance. The abstract is 1.0's.
eco-release-views-%:
	@mkdir -p views/$*/release-1.1
	cp $(ECO_DIR)/$*/views/vsd_*.lib views/$*/release-1.1/

# ======================================================================
# Sign-off of release 1.1
# ======================================================================

ECO_CONFIG_base  := signoff/vsd_eco.toml
ECO_CONFIG_short := signoff/vsd_short_eco.toml

# Each ECO'd outline is judged as release 1.0 is, by the flow's judge
# rule on the results under build/eco
eco-judge-%:
	$(call ECO_MAKE,$*) judge CONFIG_$*=$(ECO_CONFIG_$*) JUDGE_OUT=build/signoff/eco-$*

# The bench and its design checks on the patched copy, for CI
eco-function: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG_base) --only design,bench -j $(THREADS) --out build/signoff/eco-function

# Both ECO'd outlines, their judges, the kept-pin comparison and the
# frozen check of the shorter outline against the base outline
eco-signoff:
	status=0; \
	$(MAKE) --no-print-directory eco-synth eco-difference || status=1; \
	$(MAKE) --no-print-directory -k -j 2 eco-layout-base eco-layout-short || status=1; \
	$(MAKE) --no-print-directory -k -j 2 eco-judge-base eco-judge-short || status=1; \
	$(call ECO_MAKE,short) -o $(ECO_DIR)/base/6_final.odb -o $(ECO_DIR)/short/6_final.odb kept-pins \
	  KEPT_BASE=$(ECO_DIR)/base/6_final.odb KEPT_SHORT=$(ECO_DIR)/short/6_final.odb || status=1; \
	mkdir -p $(ECO_DIR)/short/reports; \
	signoff run signoff/vsd_eco_outlines.toml --only frozen -j $(SIGNOFF_JOBS) --out build/signoff/eco-outlines \
	  > $(ECO_DIR)/short/reports/signoff_outlines.rpt 2>&1 || status=1; \
	tail -n 3 $(ECO_DIR)/short/reports/signoff_outlines.rpt; \
	exit $$status
