# Floorplan, placement and abstract rules

BUILD ?= build
NUM_THREADS ?= 4
OPENROAD ?= openroad
TECH ?= $(BUILD)/tech
PNR_FLOW := flow
PNR_SCRIPTS := scripts

# Technology set-up
export TECH_DIR = $(TECH)
export EXTRA_LEFS =
export EXTRA_LIBS_SLOW =
export EXTRA_LIBS_TYP =
export EXTRA_LIBS_FAST =
export CORNERS = slow fast
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Floorplan sizing
export HOLD_CELLS_PER_INPUT = 2
export TREE_REPAIR_GROWTH = 0.18
export CORE_MARGIN = 10

# Partition settings
REGEN := $(BUILD)/ic_regen
$(REGEN)/%: export DESIGN = ic_regen
$(REGEN)/%: export NETLIST = $(REGEN)/synth.v
$(REGEN)/%: export SDC_FILE = constraints/ic_regen.sdc
$(REGEN)/%: export UTILIZATION = 0.52
$(REGEN)/%: export CORE_ASPECT = 0.42
$(REGEN)/%: export PIN_HALO = 40
$(REGEN)/%: export SIDE_HALO = 20
$(REGEN)/%: export MACRO_GAP = 2.4
$(REGEN)/%: export PIN_FIELD = 200
$(REGEN)/%: export PIN_PITCH = 0.96
$(REGEN)/%: export PIN_CORNER = 10
$(REGEN)/%: export MIN_BAND = 150
$(REGEN)/%: export CAPTURE_ROWS = 4
$(REGEN)/%: export PLACE_DENSITY = 0.65
$(REGEN)/%: export FLOORPLAN_CHECKS = utilization keepouts orientations pins layers chains
$(REGEN)/%: export UTILIZATION_WINDOW = 0.08 0.02
$(REGEN)/%: export KEEPOUT_MASTERS = RM_IHPSG13_.*
$(REGEN)/%: export MACRO_PLACEMENT = u_soft0=R0:north,west u_soft1=R0:north u_soft2=MX:south,west u_queue=MX:south
$(REGEN)/%: export PIN_SIDES = south:.*
$(REGEN)/%: export SCAN_CHAINS = 0:core_clk 1:core_clk 2:ring_clk
$(REGEN)/%: export SYNC_FIRST_STAGE = (^|[.])meta[$$]

# Top settings
TOP := $(BUILD)/ic_top
REGEN_VIEWS := $(REGEN)/views/ic_regen.lef $(foreach corner,slow typ fast,$(REGEN)/views/ic_regen_$(corner).lib)
$(TOP)/%: export DESIGN = ic_top
$(TOP)/%: export NETLIST = $(TOP)/synth.v
$(TOP)/%: export SDC_FILE = constraints/ic_top.sdc
$(TOP)/%: export EXTRA_LEFS = $(REGEN)/views/ic_regen.lef
$(TOP)/%: export EXTRA_LIBS_SLOW = $(REGEN)/views/ic_regen_slow.lib
$(TOP)/%: export EXTRA_LIBS_TYP = $(REGEN)/views/ic_regen_typ.lib
$(TOP)/%: export EXTRA_LIBS_FAST = $(REGEN)/views/ic_regen_fast.lib
$(TOP)/%: export UTILIZATION = 0.52
$(TOP)/%: export CHANNEL = 40
$(TOP)/%: export MIN_SPINE = 270
$(TOP)/%: export PIN_HALO = 40
$(TOP)/%: export SIDE_HALO = 20
$(TOP)/%: export PIN_PITCH = 0.96
$(TOP)/%: export SIDE_PIN_PITCH = 0.84
$(TOP)/%: export LINK_PIN_PITCH = 0.48
$(TOP)/%: export MACRO_GAP = 2.4
$(TOP)/%: export SPINE_EAST_LOGIC = 100
$(TOP)/%: export CAPTURE_ROWS = 4
$(TOP)/%: export FLOORPLAN_CHECKS = keepouts orientations pins layers channels
$(TOP)/%: export KEEPOUT_MASTERS = RM_IHPSG13_.*
$(TOP)/%: export MACRO_PLACEMENT = u_regen0=R0:north,west u_regen1=MY:north,east u_regen2=MX:south,west \
  u_regen3=R180:south,east u_align0=R0 u_align1=R0
$(TOP)/%: export PIN_SIDES = west:ant_.* east:res_.* north:(dec|est)_.* south:.*
$(TOP)/%: export CHANNEL_PAIRS = u_regen0|u_regen1 u_regen2|u_regen3
$(TOP)/%: export PLACE_DENSITY = 0.60

PNR_RUN = $(OPENROAD) -no_init -exit </dev/null
PNR_PYTHON = $(OPENROAD) -python -exit

# Floorplan
$(BUILD)/%/2_1_init.odb: $(BUILD)/%/synth.v $(TECH)/tech.tcl $(PNR_FLOW)/floorplan/init.tcl $(PNR_FLOW)/floorplan/load.tcl constraints/%.sdc
	mkdir -p $(@D)/logs $(@D)/reports
	OUTPUT=$@ $(PNR_RUN) -log $(@D)/logs/2_1_init.log $(PNR_FLOW)/floorplan/init.tcl

$(BUILD)/%/2_2_layout.odb: $(BUILD)/%/2_1_init.odb $(PNR_FLOW)/floorplan/%.py $(PNR_FLOW)/floorplan/layout.py
	rm -f $@
	mkdir -p $(@D)/logs
	PYTHONPATH=$(PNR_FLOW)/floorplan $(PNR_PYTHON) $(PNR_FLOW)/floorplan/$*.py $< $@ 2>&1 | tee $(@D)/logs/2_2_layout.log
	test -f $@

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_2_layout.odb $(PNR_FLOW)/floorplan/power.tcl
	mkdir -p $(@D)/logs
	INPUT=$< OUTPUT=$@ $(PNR_RUN) -log $(@D)/logs/2_3_power.log $(PNR_FLOW)/floorplan/power.tcl

$(TOP)/2_1_init.odb: $(REGEN_VIEWS)

# Placement
$(BUILD)/%/3_place.odb: $(BUILD)/%/2_floorplan.odb $(PNR_FLOW)/place/place.tcl $(PNR_FLOW)/place/scan.tcl constraints/%.sdc
	mkdir -p $(@D)/logs $(@D)/reports
	INPUT=$< OUTPUT=$@ $(PNR_RUN) -log $(@D)/logs/3_place.log $(PNR_FLOW)/place/place.tcl

# Partition abstract, one corner a session
#
# The top's placement asks for these views, and make would hand the top's
# settings down to them, so the recipe sets the partition's own.
$(REGEN)/views/ic_regen.lef: $(REGEN)/3_place.odb $(PNR_FLOW)/abstract/abstract.tcl
	mkdir -p $(@D) $(REGEN)/logs
	grep -v set_driving_cell constraints/ic_regen.sdc > $(@D)/abstract.sdc
	for corner in fast typ slow; do \
	  CORNERS=$$corner INPUT=$< SDC_FILE=$(@D)/abstract.sdc VIEWS=$(@D) DESIGN=ic_regen \
	    EXTRA_LEFS= EXTRA_LIBS_SLOW= EXTRA_LIBS_TYP= EXTRA_LIBS_FAST= \
	    $(OPENROAD) -no_init -exit -log $(REGEN)/logs/4_abstract_$$corner.log \
	    $(PNR_FLOW)/abstract/abstract.tcl || exit 1; \
	done

$(REGEN)/views/ic_regen_%.lib: $(REGEN)/views/ic_regen.lef
	test -f $@

# Floorplan check and picture
$(BUILD)/%/reports/check_floorplan.txt: $(BUILD)/%/3_place.odb $(PNR_SCRIPTS)/check_floorplan.py
	mkdir -p $(@D)
	$(PNR_PYTHON) $(PNR_SCRIPTS)/check_floorplan.py $< | tee $@.tmp
	mv $@.tmp $@

$(BUILD)/%/reports/3_place.png: $(BUILD)/%/3_place.odb $(PNR_FLOW)/place/layout_boxes.py $(PNR_FLOW)/place/layout_image.py
	mkdir -p $(@D)
	$(PNR_PYTHON) $(PNR_FLOW)/place/layout_boxes.py $< $(@D)/3_place.boxes
	klayout -b -r $(PNR_FLOW)/place/layout_image.py -rd boxes=$(@D)/3_place.boxes -rd png=$@

check-floorplan-%: $(BUILD)/%/reports/check_floorplan.txt ;
image-%: $(BUILD)/%/reports/3_place.png ;
floorplan-%: $(BUILD)/%/2_floorplan.odb ;
place-%: $(BUILD)/%/3_place.odb ;
abstract-ic_regen: $(REGEN)/views/ic_regen.lef
pnr: check-floorplan-ic_regen abstract-ic_regen check-floorplan-ic_top

.PHONY: pnr abstract-ic_regen
.PRECIOUS: $(BUILD)/%/2_1_init.odb $(BUILD)/%/2_2_layout.odb $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_place.odb \
  $(BUILD)/%/reports/check_floorplan.txt $(BUILD)/%/reports/3_place.png
