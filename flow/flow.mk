# Flow for witham_ite: ORFS synthesis, then the project's own OpenROAD stages.
# A stage is redone when the hash of its inputs and settings changes, never on file dates.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= $(or $(NUM_THREADS),8)
PYTHON ?= python3
OPENROAD ?= openroad

BUILD_DIR ?= build/witham_ite
KEY_DIR = $(BUILD_DIR)/keys

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC_FILES = constraints/witham_ite.sdc constraints/witham_ite.func.sdc constraints/witham_ite.shift.sdc

# Stage keys
content_key = $(shell (cat $(1); echo '$(2)') | sha256sum | cut -c1-16)

# Share of failing endpoints that setup repair works on, as the stock flow's TNS_END_PERCENT. At 100 the repair of
# the placed design ran for over an hour; at 0 it works on the worst path alone and reached -395 ps from -623 in
# five minutes.
TNS_END_PERCENT ?= 0
# Setup repair left out at placement and after the tree, only for trials on RTL far from timing
SKIP_SETUP_REPAIR ?= 0
# Global router's passes against overflow; it stops early once none is left
# On run grt_301809c thirty passes took 1 h 49 min and left 274 overflows where five took 6 minutes and left
# 6,939. On run route_76f4bff 3,200 of the 4,236 left after repair lay in the south strip, where the AXI data
# pins now stand over their FIFO pairs.
CONGESTION_ITERATIONS ?= 20
# Detailed routing over global-route overflow, only for trials of the later stages
ALLOW_OVERFLOW ?= 0
# Detailed routing's iteration limit. On run route_fieldhalves iterations 9 to 15 took 1 h 26 min and removed
# 684 of 803 violations, each of the last on one thread in one patch, and the router's own limit of 64 would have
# kept it going for many hours more. What is left after 20 stands in the route report and at sign-off.
DROUTE_END_ITER ?= 20
# 0 keeps the routed wires in the post-route ECO whatever is left to repair (flow/scripts/eco.tcl)
ECO_REROUTE ?= 1
REPAIR_SETTINGS = $(TNS_END_PERCENT) $(SKIP_SETUP_REPAIR)
# Data macro arrangement: halves (low halves west, high east; runs/grt_fieldhalves.rst) or rows (as planned)
DATA_FIELD ?= halves

SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
SYNTH_KEY := $(call content_key,$(RTL_FILES) flow/config.mk,$(SYNTH_DONT_USE))
FLOORPLAN_KEY := $(call content_key,flow/scripts/load.tcl flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/pdn.tcl,$(SYNTH_KEY) $(DATA_FIELD))
GLOBAL_PLACE_KEY := $(call content_key,flow/scripts/load.tcl flow/scripts/place.tcl flow/scripts/scan_stitch.tcl $(SDC_FILES),$(FLOORPLAN_KEY))
PLACE_KEY := $(call content_key,flow/scripts/load.tcl flow/scripts/resize.tcl $(SDC_FILES),$(GLOBAL_PLACE_KEY) $(REPAIR_SETTINGS))
CTS_KEY := $(call content_key,flow/scripts/load.tcl flow/scripts/corners.tcl flow/scripts/cts.tcl $(SDC_FILES),$(PLACE_KEY) $(REPAIR_SETTINGS))
GLOBAL_ROUTE_KEY := $(call content_key,flow/scripts/load.tcl flow/scripts/corners.tcl flow/scripts/route.tcl flow/scripts/hold.tcl $(SDC_FILES),$(CTS_KEY) $(CONGESTION_ITERATIONS))
ROUTE_KEY := $(call content_key,flow/scripts/load.tcl flow/scripts/route.tcl,$(GLOBAL_ROUTE_KEY) $(ALLOW_OVERFLOW) $(DROUTE_END_ITER))
ECO_KEY := $(call content_key,flow/scripts/load.tcl flow/scripts/corners.tcl flow/scripts/extract.tcl flow/scripts/eco_swaps.tcl flow/scripts/eco.tcl flow/scripts/eco_in_place.tcl flow/scripts/hold.tcl $(SDC_FILES),$(ROUTE_KEY) $(DROUTE_END_ITER) $(ECO_REROUTE))
FINAL_KEY := $(call content_key,flow/scripts/load.tcl flow/scripts/final.tcl,$(ECO_KEY))

SYNTH_STAMP = $(KEY_DIR)/synth.$(SYNTH_KEY)
FLOORPLAN_STAMP = $(KEY_DIR)/floorplan.$(FLOORPLAN_KEY)
GLOBAL_PLACE_STAMP = $(KEY_DIR)/global_place.$(GLOBAL_PLACE_KEY)
PLACE_STAMP = $(KEY_DIR)/place.$(PLACE_KEY)
CTS_STAMP = $(KEY_DIR)/cts.$(CTS_KEY)
GLOBAL_ROUTE_STAMP = $(KEY_DIR)/global_route.$(GLOBAL_ROUTE_KEY)
ROUTE_STAMP = $(KEY_DIR)/route.$(ROUTE_KEY)
ECO_STAMP = $(KEY_DIR)/eco.$(ECO_KEY)
FINAL_STAMP = $(KEY_DIR)/final.$(FINAL_KEY)

ORFS_WORK = $(abspath $(BUILD_DIR)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/witham_ite/base
ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)"

STAGE_ENV = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD_DIR) DATA_FIELD=$(DATA_FIELD) NUM_CORES=$(NUM_CORES) TNS_END_PERCENT=$(TNS_END_PERCENT) SKIP_SETUP_REPAIR=$(SKIP_SETUP_REPAIR) CONGESTION_ITERATIONS=$(CONGESTION_ITERATIONS) ALLOW_OVERFLOW=$(ALLOW_OVERFLOW) DROUTE_END_ITER=$(DROUTE_END_ITER) ECO_REROUTE=$(ECO_REROUTE)
RUN_STAGE = env $(STAGE_ENV) $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES)
TIMED = /usr/bin/time -f '%e s elapsed, %M kB peak'

.PHONY: synth floorplan place cts clock_report global_route route eco final handoff pictures power_sources grt_trial cts_trial

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
global_route: $(GLOBAL_ROUTE_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
final: $(FINAL_STAMP)

$(BUILD_DIR)/1_synth.v: $(SYNTH_STAMP)
$(BUILD_DIR)/2_floorplan.odb: $(FLOORPLAN_STAMP)
$(BUILD_DIR)/3_1_place_gp.odb: $(GLOBAL_PLACE_STAMP)
$(BUILD_DIR)/3_place.odb: $(PLACE_STAMP)
$(BUILD_DIR)/4_cts.odb: $(CTS_STAMP)
$(BUILD_DIR)/5_1_grt.odb: $(GLOBAL_ROUTE_STAMP)
$(BUILD_DIR)/5_2_route.odb: $(ROUTE_STAMP)
$(BUILD_DIR)/5_3_eco.odb: $(ECO_STAMP)
$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds: $(FINAL_STAMP)

ifeq ($(wildcard $(BUILD_DIR)/1_synth.v),)
$(shell rm -f $(SYNTH_STAMP))
endif
ifeq ($(wildcard $(BUILD_DIR)/2_floorplan.odb),)
$(shell rm -f $(FLOORPLAN_STAMP))
endif
ifeq ($(wildcard $(BUILD_DIR)/3_1_place_gp.odb),)
$(shell rm -f $(GLOBAL_PLACE_STAMP))
endif
ifeq ($(wildcard $(BUILD_DIR)/3_place.odb),)
$(shell rm -f $(PLACE_STAMP))
endif
ifeq ($(wildcard $(BUILD_DIR)/4_cts.odb),)
$(shell rm -f $(CTS_STAMP))
endif
ifeq ($(wildcard $(BUILD_DIR)/5_1_grt.odb),)
$(shell rm -f $(GLOBAL_ROUTE_STAMP))
endif
ifeq ($(wildcard $(BUILD_DIR)/5_2_route.odb),)
$(shell rm -f $(ROUTE_STAMP))
endif
ifeq ($(wildcard $(BUILD_DIR)/5_3_eco.odb),)
$(shell rm -f $(ECO_STAMP))
endif
ifeq ($(wildcard $(BUILD_DIR)/6_final.gds),)
$(shell rm -f $(FINAL_STAMP))
endif

$(SYNTH_STAMP):
	mkdir -p $(KEY_DIR) $(BUILD_DIR)/logs
	rm -f $(KEY_DIR)/synth.* $(BUILD_DIR)/1_synth.v
	$(ORFS_MAKE) clean_synth >/dev/null
	$(TIMED) -o $(BUILD_DIR)/logs/1_synth.time $(ORFS_MAKE) do-yosys-canonicalize do-yosys > $(BUILD_DIR)/logs/1_synth.log 2>&1
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD_DIR)/1_synth.v
	cp $(ORFS_WORK)/reports/asap7/witham_ite/base/synth_stat.txt $(BUILD_DIR)/synth_stat.txt
	touch $@

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	mkdir -p $(KEY_DIR) $(BUILD_DIR)/logs
	rm -f $(KEY_DIR)/floorplan.* $(BUILD_DIR)/2_floorplan.odb
	$(TIMED) -o $(BUILD_DIR)/logs/2_1_floorplan.time $(RUN_STAGE) flow/scripts/floorplan.tcl > $(BUILD_DIR)/logs/2_1_floorplan.log 2>&1
	$(TIMED) -o $(BUILD_DIR)/logs/2_2_scan_swap.time $(RUN_STAGE) flow/scripts/scan_swap.tcl > $(BUILD_DIR)/logs/2_2_scan_swap.log 2>&1
	$(TIMED) -o $(BUILD_DIR)/logs/2_3_pdn.time $(RUN_STAGE) flow/scripts/pdn.tcl > $(BUILD_DIR)/logs/2_3_pdn.log 2>&1
	touch $@

$(GLOBAL_PLACE_STAMP): | $(FLOORPLAN_STAMP)
	mkdir -p $(KEY_DIR) $(BUILD_DIR)/logs
	rm -f $(KEY_DIR)/global_place.* $(BUILD_DIR)/3_1_place_gp.odb
	$(TIMED) -o $(BUILD_DIR)/logs/3_1_place_gp.time $(RUN_STAGE) flow/scripts/place.tcl > $(BUILD_DIR)/logs/3_1_place_gp.log 2>&1
	touch $@

$(PLACE_STAMP): | $(GLOBAL_PLACE_STAMP)
	mkdir -p $(KEY_DIR) $(BUILD_DIR)/logs
	rm -f $(KEY_DIR)/place.* $(BUILD_DIR)/3_place.odb
	$(TIMED) -o $(BUILD_DIR)/logs/3_2_resize.time $(RUN_STAGE) flow/scripts/resize.tcl > $(BUILD_DIR)/logs/3_2_resize.log 2>&1
	touch $@

$(CTS_STAMP): | $(PLACE_STAMP)
	mkdir -p $(KEY_DIR) $(BUILD_DIR)/logs
	rm -f $(KEY_DIR)/cts.* $(BUILD_DIR)/4_cts.odb
	$(TIMED) -o $(BUILD_DIR)/logs/4_cts.time $(RUN_STAGE) flow/scripts/cts.tcl > $(BUILD_DIR)/logs/4_cts.log 2>&1
	touch $@

# Insertion delay and skew of the built tree, against the limit on core_clk
clock_report: $(CTS_STAMP)
	CLOCK_DB=$(BUILD_DIR)/4_cts.odb $(RUN_STAGE) scripts/clock_report.tcl > $(BUILD_DIR)/logs/4_clock_report.log 2>&1; \
		status=$$?; grep -v '^\[' $(BUILD_DIR)/logs/4_clock_report.log; exit $$status

$(GLOBAL_ROUTE_STAMP): | $(CTS_STAMP)
	mkdir -p $(KEY_DIR) $(BUILD_DIR)/logs
	rm -f $(KEY_DIR)/global_route.* $(BUILD_DIR)/5_1_grt.odb $(BUILD_DIR)/5_1_grt_slew.odb $(BUILD_DIR)/5_1_grt_timing.odb
	$(TIMED) -o $(BUILD_DIR)/logs/5_1_grt_slew.time env ROUTE_STEP=global_slew $(RUN_STAGE) flow/scripts/route.tcl > $(BUILD_DIR)/logs/5_1_grt_slew.log 2>&1
	$(TIMED) -o $(BUILD_DIR)/logs/5_1_grt_timing.time env ROUTE_STEP=global_timing $(RUN_STAGE) flow/scripts/route.tcl > $(BUILD_DIR)/logs/5_1_grt_timing.log 2>&1
	$(TIMED) -o $(BUILD_DIR)/logs/5_1_grt.time env ROUTE_STEP=global $(RUN_STAGE) flow/scripts/route.tcl > $(BUILD_DIR)/logs/5_1_grt.log 2>&1
	touch $@

$(ROUTE_STAMP): | $(GLOBAL_ROUTE_STAMP)
	mkdir -p $(KEY_DIR) $(BUILD_DIR)/logs
	rm -f $(KEY_DIR)/route.* $(BUILD_DIR)/5_2_route.odb
	$(TIMED) -o $(BUILD_DIR)/logs/5_2_route.time env ROUTE_STEP=detailed $(RUN_STAGE) flow/scripts/route.tcl > $(BUILD_DIR)/logs/5_2_route.log 2>&1
	touch $@

# Post-route repair on extracted parasitics, with only the changed nets routed again
$(ECO_STAMP): | $(ROUTE_STAMP)
	mkdir -p $(KEY_DIR) $(BUILD_DIR)/logs
	rm -f $(KEY_DIR)/eco.* $(BUILD_DIR)/5_3_eco.odb
	$(TIMED) -o $(BUILD_DIR)/logs/5_3_extract.time env EXTRACT_DB=$(BUILD_DIR)/5_2_route.odb EXTRACT_SPEF=$(BUILD_DIR)/5_3_eco_before.spef \
		$(RUN_STAGE) flow/scripts/extract.tcl > $(BUILD_DIR)/logs/5_3_extract.log 2>&1
	rm -f $(BUILD_DIR)/5_3_eco_swaps.txt
	$(TIMED) -o $(BUILD_DIR)/logs/5_3_eco_swaps.time $(RUN_STAGE) flow/scripts/eco_swaps.tcl > $(BUILD_DIR)/logs/5_3_eco_swaps.log 2>&1
	$(TIMED) -o $(BUILD_DIR)/logs/5_3_eco.time $(RUN_STAGE) flow/scripts/eco.tcl > $(BUILD_DIR)/logs/5_3_eco.log 2>&1
	touch $@

# Fill and the final database, then the GDS streamed by the platform's KLayout setup from the flow's results folder
$(FINAL_STAMP): | $(ECO_STAMP)
	mkdir -p $(KEY_DIR) $(BUILD_DIR)/logs $(ORFS_RESULTS) $(ORFS_WORK)/logs/asap7/witham_ite/base
	rm -f $(KEY_DIR)/final.* $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds
	$(TIMED) -o $(BUILD_DIR)/logs/6_final.time $(RUN_STAGE) flow/scripts/final.tcl > $(BUILD_DIR)/logs/6_final.log 2>&1
	cp $(BUILD_DIR)/6_final.def $(ORFS_RESULTS)/6_final.def
	$(TIMED) -o $(BUILD_DIR)/logs/6_gds.time $(ORFS_MAKE) GDS_ALLOW_EMPTY='fake.*' do-gds > $(BUILD_DIR)/logs/6_gds.log 2>&1
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD_DIR)/6_final.gds
	touch $@

# Hand-off views of the final database
# Each Liberty corner is written in an openroad session of its own (flow/scripts/handoff.tcl).
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/witham_ite,.gds .lef .v .spef .func.sdc .shift.sdc _slow.lib _typical.lib _fast.lib)

handoff: $(FINAL_STAMP)
	mkdir -p $(HANDOFF_DIR) $(BUILD_DIR)/logs
	rm -f $(HANDOFF_FILES)
	cp $(BUILD_DIR)/6_final.gds $(HANDOFF_DIR)/witham_ite.gds
	$(TIMED) -o $(BUILD_DIR)/logs/7_1_extract.time env EXTRACT_DB=$(BUILD_DIR)/6_final.odb EXTRACT_SPEF=$(HANDOFF_DIR)/witham_ite.spef \
		$(RUN_STAGE) flow/scripts/extract.tcl > $(BUILD_DIR)/logs/7_1_extract.log 2>&1
	$(TIMED) -o $(BUILD_DIR)/logs/7_2_handoff_slow.time env HANDOFF_CORNER=slow HANDOFF_MODE=func HANDOFF_VIEWS="lef netlist sdc liberty" \
		$(RUN_STAGE) flow/scripts/handoff.tcl > $(BUILD_DIR)/logs/7_2_handoff_slow.log 2>&1
	$(TIMED) -o $(BUILD_DIR)/logs/7_3_handoff_typical.time env HANDOFF_CORNER=typical HANDOFF_MODE=func HANDOFF_VIEWS=liberty \
		$(RUN_STAGE) flow/scripts/handoff.tcl > $(BUILD_DIR)/logs/7_3_handoff_typical.log 2>&1
	$(TIMED) -o $(BUILD_DIR)/logs/7_4_handoff_fast.time env HANDOFF_CORNER=fast HANDOFF_MODE=func HANDOFF_VIEWS=liberty \
		$(RUN_STAGE) flow/scripts/handoff.tcl > $(BUILD_DIR)/logs/7_4_handoff_fast.log 2>&1
	$(TIMED) -o $(BUILD_DIR)/logs/7_5_handoff_shift.time env HANDOFF_CORNER=slow HANDOFF_MODE=shift HANDOFF_VIEWS=sdc \
		$(RUN_STAGE) flow/scripts/handoff.tcl > $(BUILD_DIR)/logs/7_5_handoff_shift.log 2>&1
	for file in $(HANDOFF_FILES); do \
		test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	$(PYTHON) scripts/check_abstract_keepout.py $(HANDOFF_DIR)/witham_ite.lef

# Pictures of the floorplan and the placement
pictures: $(PLACE_STAMP)
	for stage in 2_floorplan 3_place; do \
		QT_QPA_PLATFORM=offscreen PICTURE_DB=$(BUILD_DIR)/$$stage.odb PICTURE_DIR=$(BUILD_DIR)/pictures \
			$(RUN_STAGE) flow/scripts/save_pictures.tcl > $(BUILD_DIR)/logs/pictures_$$stage.log 2>&1 || exit 1; \
	done

# Feed points for the IR check, from the placed outline and grid
power_sources: $(PLACE_STAMP)
	SOURCES_DB=$(BUILD_DIR)/3_place.odb SOURCES_OUT=flow/witham_ite.power_sources.toml \
		$(RUN_STAGE) scripts/power_sources.tcl

# Global-routing trial on the clock-tree database, without repair, for judging floorplans
# Trial of the clock tree alone on the placed database, with CTS_TRIAL_ARGS added to the builder's options,
# then the clock report on it; CTS_TRIAL_NAME names the database and logs
CTS_TRIAL_NAME ?= trial
CTS_TRIAL_ARGS ?=
cts_trial: $(PLACE_STAMP)
	$(TIMED) -o $(BUILD_DIR)/logs/4_0_cts_$(CTS_TRIAL_NAME).time env CTS_TRIAL_ARGS='$(CTS_TRIAL_ARGS)' \
		CTS_TRIAL_OUT=$(BUILD_DIR)/4_0_cts_$(CTS_TRIAL_NAME).odb $(RUN_STAGE) flow/scripts/cts.tcl \
		> $(BUILD_DIR)/logs/4_0_cts_$(CTS_TRIAL_NAME).log 2>&1
	set -o pipefail; CLOCK_DB=$(BUILD_DIR)/4_0_cts_$(CTS_TRIAL_NAME).odb $(RUN_STAGE) scripts/clock_report.tcl \
		| tee $(BUILD_DIR)/logs/4_0_cts_$(CTS_TRIAL_NAME)_clocks.log

# GRT_TRIAL_ARGS adds global_route options, and GRT_TRIAL_NAME names the trial's log, report and picture.
GRT_TRIAL_NAME ?=
GRT_TRIAL_ARGS ?=
GRT_TRIAL_ADJUSTMENT ?=
GRT_TRIAL_LOG = 5_0_grt_trial$(if $(GRT_TRIAL_NAME),_$(GRT_TRIAL_NAME))
grt_trial: $(CTS_STAMP)
	$(TIMED) -o $(BUILD_DIR)/logs/$(GRT_TRIAL_LOG).time env GRT_TRIAL_NAME='$(GRT_TRIAL_NAME)' GRT_TRIAL_ARGS='$(GRT_TRIAL_ARGS)' \
		GRT_TRIAL_ADJUSTMENT='$(GRT_TRIAL_ADJUSTMENT)' \
		$(RUN_STAGE) flow/scripts/grt_trial.tcl > $(BUILD_DIR)/logs/$(GRT_TRIAL_LOG).log 2>&1
