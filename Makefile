# Canceller build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

BUILD ?= build
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

# Pin the thread count so that every run repeats exactly
NUM_THREADS ?= 8
export NUM_THREADS
export TMPDIR := /tmp

# Content stamps
# Make compares dates, so each stage depends on a stamp that holds the hashes of
# its input files and the text of its settings. flow/stamp.py runs on every call
# and rewrites the stamp only when one of them changed. A file that is touched
# or checked out again with the same content reruns nothing, an edit reruns the
# stages that read it, and a stage whose output is missing runs again. The stamp
# recipes are marked to run under make -n as well, so a dry run is exact.
STAMP = $(PYTHON) flow/stamp.py

# Technology set-up
TECH := $(BUILD)/tech
KIT := $(PDK_ROOT)/ihp-sg13g2
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
CELL_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
MACRO_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C
KIT_FILES := $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
             $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
             $(foreach corner,$(CELL_CORNERS),$(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib) \
             $(foreach macro,$(MACROS),$(KIT)/libs.ref/sg13g2_sram/lef/$(macro).lef) \
             $(foreach macro,$(MACROS),$(foreach corner,$(MACRO_CORNERS),$(KIT)/libs.ref/sg13g2_sram/lib/$(macro)_$(corner).lib)) \
             $(foreach set,IHP_rcx_patterns.rules ihp-sg13g2.nom.magic.rules ihp-sg13g2.max.magic.rules ihp-sg13g2.min.magic.rules,$(KIT)/libs.tech/librelane/openrcx/$(set))
TECH_OUTPUTS := $(TECH)/tech.tcl $(TECH)/dont_use.tcl $(TECH)/rc.tcl $(TECH)/lef.list \
                $(foreach list,dont_use hold_cells clock_cells,$(TECH)/$(list).list) \
                $(foreach role,slow typ fast,$(TECH)/liberty.$(role).list)

$(TECH)/tech.stamp: FORCE
	+@$(STAMP) $@ --files flow/tech/setup.py $(KIT_FILES) --settings "macros=$(MACROS)"

$(TECH_OUTPUTS) &: $(TECH)/tech.stamp
	$(PYTHON) flow/tech/setup.py --out $(TECH) --macros $(MACROS) | tee $(TECH)/setup.log

# Synthesis
# Each level is synthesized alone. At the top the partition is a black box,
# and its own netlist is placed as a hardened block.
SYNTH_SCRIPTS := flow/synth/synth.tcl flow/synth/abc.script flow/synth/count_cells.py
BLACKBOXES_ic_regen :=
BLACKBOXES_ic_top := ic_regen
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

SYNTH_TECH := $(TECH)/tech.tcl $(TECH)/liberty.slow.list

$(BUILD)/%/synth.stamp: $(SYNTH_TECH) FORCE
	+@$(STAMP) $@ --files designs/$*.json $(SYNTH_SCRIPTS) $(SYNTH_TECH) $(shell cat $(TECH)/liberty.slow.list) \
	  $(call design_files,$*) --settings "blackboxes=$(BLACKBOXES_$*)" "threads=$(NUM_THREADS)"

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@echo "synth: $* from $(words $(call design_files,$*)) files, log in $(@D)/synth.log"
	@SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_FILES="$(call design_files,$*)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" \
	  TECH_DIR=$(TECH) ABC_SCRIPT=flow/synth/abc.script \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/synth/synth.tcl
	@$(PYTHON) flow/synth/count_cells.py $@ --liberty $$(cat $(TECH)/liberty.slow.list) \
	  --json $(@D)/cells.json | tee $(@D)/cells.txt

# Early sign-off of constraints on the synthesized netlist
early-regen: $(BUILD)/ic_regen/synth.v
	signoff run signoff/ic_regen.toml --early $<

early-top: $(BUILD)/ic_top/synth.v
	signoff run signoff/ic_top.toml --early $<

# Targets
tech: $(TECH_OUTPUTS)
synth-regen: $(BUILD)/ic_regen/synth.v
synth-top: $(BUILD)/ic_top/synth.v
synth: synth-regen synth-top

count: synth
	@cat $(BUILD)/ic_regen/cells.txt $(BUILD)/ic_top/cells.txt

FORCE:

.PHONY: tech synth-regen synth-top synth early-regen early-top count FORCE
.PRECIOUS: $(BUILD)/%/synth.stamp

# Floorplan, power grid, macro and pin placement, placement
include flow/pnr.mk

# Placed design check: constraints of the functional mode, legal placement, supplies
check-placed-%: $(BUILD)/%/3_place.odb scripts/check_placed.tcl
	mkdir -p $(BUILD)/$*/reports
	INPUT=$< MODE_SDC=constraints/$*.func.sdc CORNERS=slow TECH_DIR=$(TECH) EXTRA_LEFS= EXTRA_LIBS_SLOW= \
	  $(OPENROAD) -no_init -exit -log $(BUILD)/$*/reports/check_placed.log scripts/check_placed.tcl
	! grep -n "not found" $(BUILD)/$*/reports/check_placed.log

# Both levels to GDS and the hand-off views, then sign-off and the project's own checks
signoff:
	$(MAKE) pnr
	$(MAKE) handoff
	bash scripts/signoff.sh

.PHONY: signoff

# Continuous integration
ci:
	bash scripts/ci.sh

.PHONY: ci
