# Floorplan, placement, clock tree, routing and view rules

BUILD ?= build
NUM_THREADS ?= 8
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
export CORE_MARGIN = 10

# Clock tree
#
# Liberty's fanout limit of 8 holds on clock nets, so leaves take at most eight
# sinks. Buffers 250 um apart on the trunk gave 0.5 ns less latency than 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_MACRO_DIAMETER = 150
export CTS_BUF_DISTANCE = 250

# Routing reserve
#
# Metal2 carries most pin access and Metal3 the short hops above it, so both
# keep a larger share free for the detailed router in the partition, where the
# cells fill 60% of the core. The top's spine is about a third full, and its
# 40 um channels carry every link from the north pins, so the top keeps less.
# Global route and every incremental route after it (late repair, antenna
# rounds, the diode ECO) open with these reserves (flow/route/reserve.tcl).
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15

# Repair margins at global route
#
# With 20% on the estimates, the partition's route-2 left 11 pins over the slow
# corner's slew limit at sign-off (2.797 ns against 2.507 ns), so repair at
# global route keeps 40% of every limit free.
export GRT_SLEW_MARGIN = 40
export GRT_CAP_MARGIN = 40

# Stage margins
#
# Each level sets its own below, from the slack drift of its release run. Hold
# repair aims above the margin by an allowance, because legalization and, at
# global route, the incremental route and antenna repair after it took 4 ps and
# 16 ps off the partition's repaired hold in release-6.
export CTS_HOLD_ALLOWANCE = 0.02
export GRT_HOLD_ALLOWANCE = 0.02

# Partition settings
REGEN := $(BUILD)/ic_regen
$(REGEN)/%: export DESIGN = ic_regen
$(REGEN)/%: export NETLIST = $(REGEN)/synth.v
$(REGEN)/%: export SDC_FILE = constraints/ic_regen.sdc
$(REGEN)/%: export UTILIZATION = 0.52

# The partition's core comes from the standard-cell area (filler and decap
# aside) measured on a placed database, see flow/floorplan/init.tcl: 780,758 um2
# in place-4 on the new outline (781,413 um2 in route-6 on release-5's outline).
$(REGEN)/%: export PLACED_CELL_AREA = 780758
$(REGEN)/%: export SIZING_UTILIZATION = 0.53

# The partition's stage margins
#
# Each covers the slack that release-6's endpoints lost from the stage to the
# extracted record: the loss of all but 1% of endpoints, or the worst loss of
# an endpoint within 0.3 ns of zero at the stage where that is larger (see the
# Specification, Wire table and stage margins). Hold keeps 0.1 ns at global
# route, above its 0.08 ns, because on release-5 hold endpoints within 0.1 ns of
# zero there left only +0.004 ns in flat timing. Placement times ideal clocks
# and leaves hold to the tree stage, so its hold margin is not repaired to.
$(REGEN)/%: export PLACE_SETUP_MARGIN = 1.15
$(REGEN)/%: export PLACE_HOLD_MARGIN = 0.18
$(REGEN)/%: export CTS_SETUP_MARGIN = 0.68
$(REGEN)/%: export CTS_HOLD_MARGIN = 0.06
$(REGEN)/%: export GRT_SETUP_MARGIN = 0.38
$(REGEN)/%: export GRT_HOLD_MARGIN = 0.10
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
$(REGEN)/%: export UTILIZATION_WINDOW = 0.0 0.03
$(REGEN)/%: export KEEPOUT_MASTERS = RM_IHPSG13_.*
$(REGEN)/%: export MACRO_PLACEMENT = u_soft0=R0:north,west u_soft1=R0:north u_soft2=MX:south,west u_queue=MX:south
$(REGEN)/%: export PIN_SIDES = south:.*
$(REGEN)/%: export SCAN_CHAINS = 0:core_clk 1:core_clk 2:ring_clk
$(REGEN)/%: export SYNC_FIRST_STAGE = (^|[.])meta[$$]

# Top settings
TOP := $(BUILD)/ic_top
$(TOP)/%: export DESIGN = ic_top
$(TOP)/%: export NETLIST = $(TOP)/synth.v
$(TOP)/%: export SDC_FILE = constraints/ic_top.sdc
$(TOP)/%: export EXTRA_LEFS = $(REGEN)/views/ic_regen.lef
$(TOP)/%: export EXTRA_LIBS_SLOW = $(REGEN)/views/ic_regen_slow.lib
$(TOP)/%: export EXTRA_LIBS_TYP = $(REGEN)/views/ic_regen_typ.lib
$(TOP)/%: export EXTRA_LIBS_FAST = $(REGEN)/views/ic_regen_fast.lib
$(TOP)/%: export EXTRA_GDS = $(REGEN)/final.gds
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

# The top's stage margins
#
# Derived as the partition's, from release-6's top. Its slew and load repair
# runs again on the finished global route (flow/route/late_repair.tcl).
$(TOP)/%: export PLACE_SETUP_MARGIN = 1.24
$(TOP)/%: export PLACE_HOLD_MARGIN = 1.13
$(TOP)/%: export CTS_SETUP_MARGIN = 0.85
$(TOP)/%: export CTS_HOLD_MARGIN = 0.18
$(TOP)/%: export GRT_SETUP_MARGIN = 0.37
$(TOP)/%: export GRT_HOLD_MARGIN = 0.16
$(TOP)/%: export CLOCK_LEAF_REACH = 750

# The top's routing reserve
#
# With the partition's reserve, the new outline's top overflowed at the mouth
# of the north channel, where the link pins, their buffers and hold cells meet.
$(TOP)/%: export GRT_LAYER_ADJUSTMENTS = Metal2 0.45 Metal3 0.35 Metal4 0.15 Metal5 0.15

PNR_RUN = $(OPENROAD) -no_init -exit </dev/null
PNR_PYTHON = $(OPENROAD) -python -exit

# Extraction rules and corners
#
# The kit's magic-derived rule sets gave about three times the capacitance of
# its pattern rules on the partition, and the kit's OpenROAD platform extracts
# with the pattern rules, so those are used. They hold one nominal model. The
# slow and fast corners take its capacitance times 1.12 and 0.88, as the
# sign-off command's corners do. The kit's max and min magic rule sets lie
# 1.117 and 0.884 times its nominal set.
RCX_RULES := $(KIT)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export RC_SCALE_SLOW = 1.12
export RC_SCALE_TYP = 1.0
export RC_SCALE_FAST = 0.88
RCX_SETTINGS := RC_SCALE_SLOW RC_SCALE_TYP RC_SCALE_FAST

# Stage stamps
#
# Each stage depends on a stamp that holds the hashes of its input files and
# the values of its settings, as synthesis does, so a stage reruns when the
# content of an input changes and not when only its date does.
stage_settings = $(foreach name,$(1),"$(name)=$($(name))")
LOAD_FILES = $(PNR_FLOW)/floorplan/load.tcl $(TECH)/tech.tcl $(TECH)/rc.tcl $(TECH)/dont_use.tcl \
  constraints/$*.sdc $(EXTRA_LEFS) $(EXTRA_LIBS_SLOW) $(EXTRA_LIBS_TYP) $(EXTRA_LIBS_FAST)
LOAD_SETTINGS := CORNERS EXTRA_LEFS EXTRA_LIBS_SLOW EXTRA_LIBS_TYP EXTRA_LIBS_FAST SDC_FILE DESIGN
INIT_SETTINGS := NETLIST UTILIZATION CORE_ASPECT CORE_MARGIN PLACED_CELL_AREA SIZING_UTILIZATION \
  PIN_HALO PIN_FIELD MIN_BAND CHANNEL MIN_SPINE MIN_ROUTING_LAYER MAX_ROUTING_LAYER
LAYOUT_SETTINGS := PIN_HALO SIDE_HALO MACRO_GAP PIN_FIELD PIN_PITCH PIN_CORNER SIDE_PIN_PITCH LINK_PIN_PITCH \
  SPINE_EAST_LOGIC CAPTURE_ROWS MACRO_PLACEMENT PIN_SIDES CHANNEL_PAIRS
PLACE_SETTINGS := PLACE_DENSITY PLACE_SETUP_MARGIN PLACE_HOLD_MARGIN
CTS_SETTINGS := CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MACRO_DIAMETER CTS_BUF_DISTANCE CTS_SETUP_MARGIN CTS_HOLD_MARGIN CTS_HOLD_ALLOWANCE
GRT_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_LAYER_ADJUSTMENTS GRT_SETUP_MARGIN GRT_HOLD_MARGIN GRT_HOLD_ALLOWANCE GRT_SLEW_MARGIN GRT_CAP_MARGIN
ROUTE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_LAYER_ADJUSTMENTS

# Floorplan
$(BUILD)/%/2_1_init.stamp: $(BUILD)/%/synth.v $(TECH)/tech.tcl FORCE
	+@$(STAMP) $@ --files $(BUILD)/$*/synth.v $(LOAD_FILES) $(PNR_FLOW)/floorplan/init.tcl \
	  --settings $(call stage_settings,$(LOAD_SETTINGS) $(INIT_SETTINGS))

$(BUILD)/%/2_1_init.odb: $(BUILD)/%/2_1_init.stamp
	mkdir -p $(@D)/logs $(@D)/reports
	OUTPUT=$@ $(PNR_RUN) -log $(@D)/logs/2_1_init.log $(PNR_FLOW)/floorplan/init.tcl

$(BUILD)/%/2_2_layout.stamp: $(BUILD)/%/2_1_init.odb FORCE
	+@$(STAMP) $@ --files $(BUILD)/$*/2_1_init.odb $(PNR_FLOW)/floorplan/$*.py $(PNR_FLOW)/floorplan/layout.py \
	  --settings $(call stage_settings,$(LAYOUT_SETTINGS))

$(BUILD)/%/2_2_layout.odb: $(BUILD)/%/2_2_layout.stamp
	rm -f $@
	mkdir -p $(@D)/logs
	PYTHONPATH=$(PNR_FLOW)/floorplan $(PNR_PYTHON) $(PNR_FLOW)/floorplan/$*.py $(@D)/2_1_init.odb $@ 2>&1 \
	  | tee $(@D)/logs/2_2_layout.log
	test -f $@

$(BUILD)/%/2_floorplan.stamp: $(BUILD)/%/2_2_layout.odb FORCE
	+@$(STAMP) $@ --files $(BUILD)/$*/2_2_layout.odb $(LOAD_FILES) $(PNR_FLOW)/floorplan/power.tcl \
	  --settings $(call stage_settings,$(LOAD_SETTINGS))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.stamp
	mkdir -p $(@D)/logs
	INPUT=$(@D)/2_2_layout.odb OUTPUT=$@ $(PNR_RUN) -log $(@D)/logs/2_3_power.log $(PNR_FLOW)/floorplan/power.tcl


# Placement
$(BUILD)/%/3_place.stamp: $(BUILD)/%/2_floorplan.odb FORCE
	+@$(STAMP) $@ --files $(BUILD)/$*/2_floorplan.odb $(LOAD_FILES) $(PNR_FLOW)/place/place.tcl $(PNR_FLOW)/place/scan.tcl $(PNR_FLOW)/report/record.tcl \
	  --settings $(call stage_settings,$(LOAD_SETTINGS) $(PLACE_SETTINGS))

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.stamp
	mkdir -p $(@D)/logs $(@D)/reports
	INPUT=$(@D)/2_floorplan.odb OUTPUT=$@ $(PNR_RUN) -log $(@D)/logs/3_place.log $(PNR_FLOW)/place/place.tcl

# Clock tree
$(BUILD)/%/4_cts.stamp: $(BUILD)/%/3_place.odb FORCE
	+@$(STAMP) $@ --files $(BUILD)/$*/3_place.odb $(LOAD_FILES) $(PNR_FLOW)/cts/cts.tcl $(PNR_FLOW)/report/record.tcl \
	  --settings $(call stage_settings,$(LOAD_SETTINGS) $(CTS_SETTINGS))

$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_cts.stamp
	mkdir -p $(@D)/logs $(@D)/reports
	INPUT=$(@D)/3_place.odb OUTPUT=$@ $(PNR_RUN) -log $(@D)/logs/4_cts.log $(PNR_FLOW)/cts/cts.tcl

# Global route with antenna repair, then detailed route
$(BUILD)/%/5_1_grt.stamp: $(BUILD)/%/4_cts.odb FORCE
	+@$(STAMP) $@ --files $(BUILD)/$*/4_cts.odb $(LOAD_FILES) $(PNR_FLOW)/route/global_route.tcl $(PNR_FLOW)/route/reserve.tcl $(PNR_FLOW)/route/pin_diodes.tcl \
	  $(PNR_FLOW)/report/record.tcl \
	  --settings $(call stage_settings,$(LOAD_SETTINGS) $(GRT_SETTINGS))

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/5_1_grt.stamp
	mkdir -p $(@D)/logs $(@D)/reports
	INPUT=$(@D)/4_cts.odb OUTPUT=$@ $(PNR_RUN) -log $(@D)/logs/5_1_grt.log $(PNR_FLOW)/route/global_route.tcl

$(BUILD)/%/5_2_route.stamp: $(BUILD)/%/5_1_grt.odb FORCE
	+@$(STAMP) $@ --files $(BUILD)/$*/5_1_grt.odb $(LOAD_FILES) $(PNR_FLOW)/route/detail_route.tcl $(PNR_FLOW)/route/reserve.tcl \
	  --settings $(call stage_settings,$(LOAD_SETTINGS) $(ROUTE_SETTINGS) NUM_THREADS)

$(BUILD)/%/5_2_route.odb: $(BUILD)/%/5_2_route.stamp
	mkdir -p $(@D)/logs $(@D)/reports
	INPUT=$(@D)/5_1_grt.odb OUTPUT=$@ $(PNR_RUN) -log $(@D)/logs/5_2_route.log $(PNR_FLOW)/route/detail_route.tcl

# Diodes at near-limit gates
#
# OpenROAD's antenna checker reads a cumulative ratio about 0.5% below the kit
# deck's, and repair_antennas applies its -ratio_margin to partial ratios only,
# which the kit's metal rules don't have. So a routed gate can pass the flow
# just under the limit and fail a stricter reading. flow/route/antenna_margin.py
# lists the gates within ANTENNA_MARGIN percent of a limit from the checker's
# full report, and flow/route/antenna_eco.tcl gives each a diode of its own and
# routes those nets again. The same report after the stage shows what is left.
ANTENNA_MARGIN ?= 5
antenna_margin = INPUT=$(1) REPORT=$(dir $(1))reports/$(2)_antennas_all.rpt \
  $(PNR_RUN) -log $(dir $(1))logs/$(2)_antennas_all.log $(PNR_FLOW)/route/antenna_report.tcl && \
  python3 $(PNR_FLOW)/route/antenna_margin.py $(dir $(1))reports/$(2)_antennas_all.rpt \
    --margin $(ANTENNA_MARGIN) --targets $(3) 2>&1 | tee $(dir $(1))logs/$(2)_margin.log
ECO_FILES = $(PNR_FLOW)/route/antenna_eco.tcl $(PNR_FLOW)/route/reserve.tcl $(PNR_FLOW)/route/antenna_report.tcl \
  $(PNR_FLOW)/route/antenna_margin.py $(PNR_FLOW)/route/pin_joins.py

# Late joins at hidden gates
#
# Global route puts a diode beside each pin of a hidden gate
# (flow/route/pin_diodes.tcl), but the router may join it to the pin's wire
# only on a high layer. flow/route/pin_joins.py follows each such pin's wire
# and estimates the cumulative ratio below the layer where a diffusion first
# joins it, and the ECO gives a diode of its own to each pin over PIN_JOIN_TARGET
# percent of the limit. The same walk after the stage shows what is left.
PIN_JOIN_TARGET ?= 60
pin_joins = $(PNR_PYTHON) $(PNR_FLOW)/route/pin_joins.py $(1) $(dir $(1))reports/$(2)_joins.tsv \
  --target $(PIN_JOIN_TARGET) --targets $(3) --lef $(EXTRA_LEFS) 2>&1 | tee $(dir $(1))logs/$(2)_joins.log

$(BUILD)/%/5_3_eco.stamp: $(BUILD)/%/5_2_route.odb FORCE
	+@$(STAMP) $@ --files $(BUILD)/$*/5_2_route.odb $(LOAD_FILES) $(ECO_FILES) \
	  --settings $(call stage_settings,$(LOAD_SETTINGS) $(ROUTE_SETTINGS) NUM_THREADS ANTENNA_MARGIN PIN_JOIN_TARGET)

$(BUILD)/%/5_3_eco.odb: $(BUILD)/%/5_3_eco.stamp
	mkdir -p $(@D)/logs $(@D)/reports
	$(call antenna_margin,$(@D)/5_2_route.odb,5_2,$(@D)/reports/5_3_margin_targets.txt)
	$(call pin_joins,$(@D)/5_2_route.odb,5_2,$(@D)/reports/5_3_join_targets.txt)
	INPUT=$(@D)/5_2_route.odb OUTPUT=$@ ECO_TARGETS="$(@D)/reports/5_3_margin_targets.txt $(@D)/reports/5_3_join_targets.txt" \
	  $(PNR_RUN) -log $(@D)/logs/5_3_eco.log $(PNR_FLOW)/route/antenna_eco.tcl
	$(call antenna_margin,$@,5_3,$(@D)/reports/5_3_margin_left.txt)
	$(call pin_joins,$@,5_3,$(@D)/reports/5_3_join_left.txt)

# Late repair at the top
#
# The top repairs slew and load once more on its finished global route
# (flow/route/late_repair.tcl), and routes in detail from that database. These
# explicit rules take the place of the pattern rules for the top alone, so the
# partition's stamps stay as they were.
TOP_LOAD_FILES = $(PNR_FLOW)/floorplan/load.tcl $(TECH)/tech.tcl $(TECH)/rc.tcl $(TECH)/dont_use.tcl \
  constraints/ic_top.sdc $(EXTRA_LEFS) $(EXTRA_LIBS_SLOW) $(EXTRA_LIBS_TYP) $(EXTRA_LIBS_FAST)
REPAIR_SETTINGS := GRT_SLEW_MARGIN GRT_CAP_MARGIN CLOCK_LEAF_REACH

$(TOP)/5_1_repair.stamp: $(TOP)/5_1_grt.odb FORCE
	+@$(STAMP) $@ --files $(TOP)/5_1_grt.odb $(TOP_LOAD_FILES) $(PNR_FLOW)/route/late_repair.tcl $(PNR_FLOW)/route/reserve.tcl $(PNR_FLOW)/route/pin_diodes.tcl \
	  $(PNR_FLOW)/report/record.tcl \
	  --settings $(call stage_settings,$(LOAD_SETTINGS) $(ROUTE_SETTINGS) $(REPAIR_SETTINGS))

$(TOP)/5_1_repair.odb: $(TOP)/5_1_repair.stamp
	mkdir -p $(@D)/logs $(@D)/reports
	INPUT=$(@D)/5_1_grt.odb OUTPUT=$@ $(PNR_RUN) -log $(@D)/logs/5_1_repair.log $(PNR_FLOW)/route/late_repair.tcl

$(TOP)/5_2_route.stamp: $(TOP)/5_1_repair.odb FORCE
	+@$(STAMP) $@ --files $(TOP)/5_1_repair.odb $(TOP_LOAD_FILES) $(PNR_FLOW)/route/detail_route.tcl $(PNR_FLOW)/route/reserve.tcl \
	  --settings $(call stage_settings,$(LOAD_SETTINGS) $(ROUTE_SETTINGS) NUM_THREADS)

$(TOP)/5_2_route.odb: $(TOP)/5_2_route.stamp
	mkdir -p $(@D)/logs $(@D)/reports
	INPUT=$(@D)/5_1_repair.odb OUTPUT=$@ $(PNR_RUN) -log $(@D)/logs/5_2_route.log $(PNR_FLOW)/route/detail_route.tcl

# Slew and load repair on the extracted top
#
# The top's long nets can read far more load extracted than at global route.
# flow/route/drv_targets.tcl lists the nets over a slew or load limit on the
# routed layout extracted at the slow corner, with DRV_ECO_MARGIN percent on
# every capacitance, and flow/route/drv_eco.tcl puts a buffer beside each of
# their drivers and routes the changed nets. The extraction runs in a session of
# its own: the detailed router stopped on non-orthogonal wires (DRT-1010) in a
# session that had extracted and repaired with repair_design.
#
# The stage then gives a second diode ECO round to the hidden-gate pins that
# the walk still finds over PIN_JOIN_TARGET percent (flow/route/pin_joins.py).
# A diode that the router joins on a high layer leaves the gate unprotected
# below it, so the pins still over the target get a diode of their own.
export DRV_ECO_MARGIN = 5
export DRV_ECO_BUFFER = sg13g2_buf_4
DRV_ECO_SETTINGS := DRV_ECO_MARGIN DRV_ECO_BUFFER RC_SCALE_SLOW PIN_JOIN_TARGET

$(TOP)/5_4_drv.stamp: $(TOP)/5_3_eco.odb FORCE
	+@$(STAMP) $@ --files $(TOP)/5_3_eco.odb $(TOP_LOAD_FILES) $(PNR_FLOW)/route/drv_targets.tcl $(PNR_FLOW)/route/drv_eco.tcl \
	  $(PNR_FLOW)/route/reserve.tcl $(PNR_FLOW)/route/pin_diodes.tcl $(PNR_FLOW)/route/pin_joins.py \
	  $(PNR_FLOW)/route/antenna_eco.tcl $(RCX_RULES) \
	  --settings $(call stage_settings,$(LOAD_SETTINGS) $(ROUTE_SETTINGS) $(DRV_ECO_SETTINGS) NUM_THREADS)

$(TOP)/5_4_drv.odb: $(TOP)/5_4_drv.stamp
	mkdir -p $(@D)/logs $(@D)/reports
	CORNERS=slow INPUT=$(@D)/5_3_eco.odb TARGETS=$(@D)/reports/5_4_drv_targets.txt RCX_RULES=$(RCX_RULES) \
	  $(PNR_RUN) -log $(@D)/logs/5_4_targets.log $(PNR_FLOW)/route/drv_targets.tcl
	INPUT=$(@D)/5_3_eco.odb OUTPUT=$(@D)/5_4_buffered.odb TARGETS=$(@D)/reports/5_4_drv_targets.txt \
	  $(PNR_RUN) -log $(@D)/logs/5_4_drv.log $(PNR_FLOW)/route/drv_eco.tcl
	$(call pin_joins,$(@D)/5_4_buffered.odb,5_4_buffered,$(@D)/reports/5_4_join_targets.txt)
	INPUT=$(@D)/5_4_buffered.odb OUTPUT=$@ ECO_TARGETS=$(@D)/reports/5_4_join_targets.txt \
	  $(PNR_RUN) -log $(@D)/logs/5_4_eco.log $(PNR_FLOW)/route/antenna_eco.tcl
	$(call pin_joins,$@,5_4,$(@D)/reports/5_4_join_left.txt)

$(TOP)/final.stamp: $(TOP)/5_4_drv.odb FORCE
	+@$(STAMP) $@ --files $(TOP)/5_4_drv.odb $(TOP_LOAD_FILES) $(EXTRA_GDS) $(PNR_FLOW)/final/final.tcl $(PNR_FLOW)/report/record.tcl \
	  --settings $(call stage_settings,$(LOAD_SETTINGS))

$(TOP)/final.odb: $(TOP)/final.stamp
	mkdir -p $(@D)/logs
	INPUT=$(@D)/5_4_drv.odb OUTPUT=$@ $(PNR_RUN) -log $(@D)/logs/6_final.log $(PNR_FLOW)/final/final.tcl

# Filler, final database, netlist and GDS
$(BUILD)/%/final.stamp: $(BUILD)/%/5_3_eco.odb FORCE
	+@$(STAMP) $@ --files $(BUILD)/$*/5_3_eco.odb $(LOAD_FILES) $(EXTRA_GDS) $(PNR_FLOW)/final/final.tcl $(PNR_FLOW)/report/record.tcl \
	  --settings $(call stage_settings,$(LOAD_SETTINGS))

$(BUILD)/%/final.odb: $(BUILD)/%/final.stamp
	mkdir -p $(@D)/logs
	INPUT=$(@D)/5_3_eco.odb OUTPUT=$@ $(PNR_RUN) -log $(@D)/logs/6_final.log $(PNR_FLOW)/final/final.tcl

# Extract the final layout at the slow and fast corners for the stage records
$(BUILD)/%/reports/6_endpoints_fast.tsv: $(BUILD)/%/final.odb $(PNR_FLOW)/final/record.tcl
	mkdir -p $(@D)
	for corner in slow fast; do \
	  CORNERS=$$corner INPUT=$< RCX_RULES=$(RCX_RULES) \
	    $(PNR_RUN) -log $(BUILD)/$*/logs/6_record_$$corner.log $(PNR_FLOW)/final/record.tcl || exit 1; \
	done

GDS_LYT := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
GDS_CELLS := $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/libs.ref/sg13g2_sram/gds/$(macro).gds)
$(BUILD)/%/final.gds: $(BUILD)/%/final.odb $(PNR_FLOW)/final/gds.py
	klayout -b -r $(PNR_FLOW)/final/gds.py -rd def_file=$(@D)/final.def -rd top=$* -rd lyt=$(GDS_LYT) \
	  -rd lefs="$$(cat $(TECH)/lef.list) $(EXTRA_LEFS)" -rd gds="$(GDS_CELLS) $(EXTRA_GDS)" -rd out=$@ \
	  2>&1 | tee $(@D)/logs/6_gds.log
	test -f $@

# Stricter antenna reading
#
# The kit's antenna deck credits a net with a diffusion that joins it on any
# layer. This copy, made at build time, credits a diffusion only on the layers
# that already join it to the gate, which is how the wafer sees it while each
# metal is etched. It reads the whole GDS, partitions included, and takes 20 to
# 30 minutes at the top. make signoff runs it at both levels.
KIT_DECKS := $(KIT)/libs.tech/klayout/tech/drc/rule_decks
STRICT_THREADS ?= 4
$(TECH)/antenna_strict.drc: $(KIT_DECKS)/antenna.drc
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@
	grep -q '"d" => diode' $@

$(BUILD)/%/reports/antenna_strict.txt: $(BUILD)/%/final.gds $(TECH)/antenna_strict.drc $(PNR_SCRIPTS)/antenna_strict.py
	mkdir -p $(@D)
	rm -f $(@D)/antenna_strict.lyrdb
	klayout -b -r $(TECH)/antenna_strict.drc -rd input=$(abspath $<) -rd topcell=$* -rd report=$(abspath $(@D))/antenna_strict.lyrdb \
	  -rd threads=$(STRICT_THREADS) > $(BUILD)/$*/logs/antenna_strict.log 2>&1
	python3 $(PNR_SCRIPTS)/antenna_strict.py $(@D)/antenna_strict.lyrdb | tee $@.tmp
	mv $@.tmp $@

antenna-strict-%: $(BUILD)/%/reports/antenna_strict.txt ;

# Partition hand-off views, one corner a session
#
# With several corners loaded, the fast view gets the slow corner's
# clock-to-output, which hides hold misses at the top. The top's placement asks
# for these views, and make would hand the top's settings down to them, so the
# recipe sets the partition's own.
$(REGEN)/views/ic_regen.stamp: $(REGEN)/final.odb FORCE
	+@$(STAMP) $@ --files $(REGEN)/final.odb $(PNR_FLOW)/floorplan/load.tcl $(TECH)/tech.tcl $(TECH)/rc.tcl \
	  $(TECH)/dont_use.tcl constraints/ic_regen.sdc $(PNR_FLOW)/views/views.tcl $(PNR_FLOW)/views/lef_antenna.py $(RCX_RULES) \
	  --settings $(call stage_settings,$(RCX_SETTINGS))

$(REGEN)/views/ic_regen.lef: $(REGEN)/views/ic_regen.stamp
	mkdir -p $(@D) $(REGEN)/logs
	grep -v set_driving_cell constraints/ic_regen.sdc > $(@D)/view.sdc
	for corner in fast typ slow; do \
	  CORNERS=$$corner INPUT=$(REGEN)/final.odb SDC_FILE=$(@D)/view.sdc VIEWS=$(@D) DESIGN=ic_regen \
	    RCX_RULES=$(RCX_RULES) \
	    EXTRA_LEFS= EXTRA_LIBS_SLOW= EXTRA_LIBS_TYP= EXTRA_LIBS_FAST= \
	    $(OPENROAD) -no_init -exit -log $(REGEN)/logs/7_views_$$corner.log \
	    $(PNR_FLOW)/views/views.tcl || exit 1; \
	done
	$(PNR_PYTHON) $(PNR_FLOW)/views/lef_antenna.py $(REGEN)/final.odb $@

$(REGEN)/views/ic_regen_%.lib: $(REGEN)/views/ic_regen.lef
	test -f $@

# Top hand-off views, one corner a session
#
# The partitions enter as their own views, and the SDC leaves out the driving
# cell for the same reason as the partition's.
$(TOP)/views/ic_top.stamp: $(TOP)/final.odb FORCE
	+@$(STAMP) $@ --files $(TOP)/final.odb $(TOP_LOAD_FILES) constraints/ic_top.sdc $(PNR_FLOW)/views/views.tcl \
	  $(PNR_FLOW)/views/lef_antenna.py $(RCX_RULES) \
	  --settings $(call stage_settings,$(RCX_SETTINGS) $(LOAD_SETTINGS))

$(TOP)/views/ic_top.lef: $(TOP)/views/ic_top.stamp
	mkdir -p $(@D) $(TOP)/logs
	grep -v set_driving_cell constraints/ic_top.sdc > $(@D)/view.sdc
	for corner in fast typ slow; do \
	  CORNERS=$$corner INPUT=$(TOP)/final.odb SDC_FILE=$(@D)/view.sdc VIEWS=$(@D) DESIGN=ic_top \
	    RCX_RULES=$(RCX_RULES) \
	    $(OPENROAD) -no_init -exit -log $(TOP)/logs/7_views_$$corner.log \
	    $(PNR_FLOW)/views/views.tcl || exit 1; \
	done
	$(PNR_PYTHON) $(PNR_FLOW)/views/lef_antenna.py $(TOP)/final.odb $@

# Hand-off set of both levels
HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS = $(1)/final.gds $(1)/views/$(2).lef $(1)/views/$(2).v \
  $(foreach mode,func shift,$(HANDOFF)/$(2).$(mode).sdc) \
  $(foreach corner,slow typ fast,$(1)/views/$(2)_$(corner).lib $(1)/views/$(2)_$(corner).spef)

handoff: views-ic_regen views-ic_top
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/ic_regen $(HANDOFF)/ic_top
	for level in ic_regen ic_top; do \
	  for mode in func shift; do \
	    MODE=$$mode DESIGN=$$level INPUT=$(BUILD)/$$level/final.odb VIEWS=$(HANDOFF) CORNERS=slow \
	      EXTRA_LEFS="$$([ $$level = ic_top ] && echo $(REGEN)/views/ic_regen.lef)" \
	      EXTRA_LIBS_SLOW="$$([ $$level = ic_top ] && echo $(REGEN)/views/ic_regen_slow.lib)" \
	      $(OPENROAD) -no_init -exit -log $(BUILD)/$$level/logs/8_sdc_$$mode.log $(PNR_FLOW)/views/mode_sdc.tcl || exit 1; \
	  done; \
	done
	cp $(call HANDOFF_VIEWS,$(REGEN),ic_regen) $(HANDOFF)/ic_regen/
	cp $(call HANDOFF_VIEWS,$(TOP),ic_top) $(HANDOFF)/ic_top/
	mv $(HANDOFF)/ic_regen/final.gds $(HANDOFF)/ic_regen/ic_regen.gds
	mv $(HANDOFF)/ic_top/final.gds $(HANDOFF)/ic_top/ic_top.gds
	rm -f $(HANDOFF)/*.sdc
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS
	@echo "handoff: $$(ls $(HANDOFF)/*/* | wc -l) files in $(HANDOFF)"

# Floorplan check and picture
$(BUILD)/%/reports/check_floorplan.txt: $(BUILD)/%/3_place.odb $(PNR_SCRIPTS)/check_floorplan.py
	mkdir -p $(@D)
	$(PNR_PYTHON) $(PNR_SCRIPTS)/check_floorplan.py $< | tee $@.tmp
	mv $@.tmp $@

$(BUILD)/%/reports/3_place.png: $(BUILD)/%/3_place.odb $(PNR_FLOW)/place/layout_boxes.py $(PNR_FLOW)/place/layout_image.py
	mkdir -p $(@D)
	$(PNR_PYTHON) $(PNR_FLOW)/place/layout_boxes.py $< $(@D)/3_place.boxes
	klayout -b -r $(PNR_FLOW)/place/layout_image.py -rd boxes=$(@D)/3_place.boxes -rd png=$@

$(BUILD)/%/reports/final.png: $(BUILD)/%/final.gds $(PNR_FLOW)/final/gds_image.py
	mkdir -p $(@D)
	klayout -zz -r $(PNR_FLOW)/final/gds_image.py -rd gds=$< -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  -rd png=$@ -rd width=800

check-floorplan-%: $(BUILD)/%/reports/check_floorplan.txt ;
layout-image-%: $(BUILD)/%/reports/final.png ;
image-%: $(BUILD)/%/reports/3_place.png ;
floorplan-%: $(BUILD)/%/2_floorplan.odb ;
place-%: $(BUILD)/%/3_place.odb ;
cts-%: $(BUILD)/%/4_cts.odb ;
grt-%: $(BUILD)/%/5_1_grt.odb ;
route-%: $(BUILD)/%/5_3_eco.odb ;
gds-%: $(BUILD)/%/final.gds ;
record-%: $(BUILD)/%/reports/6_endpoints_fast.tsv ;
views-ic_regen: $(REGEN)/views/ic_regen.lef
views-ic_top: $(TOP)/views/ic_top.lef

# Both levels in order
#
# Make hands a target's variables down to its prerequisites, so the top never
# names the partition's files as prerequisites. The top's stamps hash the
# partition's views and GDS instead, and the partition is built first by a make
# of its own.
pnr:
	$(MAKE) gds-ic_regen views-ic_regen record-ic_regen check-floorplan-ic_regen
	$(MAKE) gds-ic_top record-ic_top check-floorplan-ic_top

.PHONY: pnr views-ic_regen views-ic_top handoff
.NOTINTERMEDIATE: $(foreach stage,2_1_init 2_2_layout 2_floorplan 3_place 4_cts 5_1_grt 5_2_route 5_3_eco final,$(BUILD)/%/$(stage).stamp)
.PRECIOUS: $(BUILD)/%/final.odb $(BUILD)/%/final.gds $(TOP)/5_4_drv.odb $(BUILD)/%/5_3_eco.odb $(BUILD)/%/5_2_route.odb $(BUILD)/%/5_1_repair.odb $(BUILD)/%/5_1_grt.odb $(BUILD)/%/4_cts.odb $(BUILD)/%/2_1_init.odb $(BUILD)/%/2_2_layout.odb $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_place.odb \
  $(BUILD)/%/reports/check_floorplan.txt $(BUILD)/%/reports/3_place.png $(BUILD)/%/reports/6_endpoints_fast.tsv \
  $(BUILD)/%/reports/antenna_strict.txt $(BUILD)/%/reports/final.png
