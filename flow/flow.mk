# FLOW
BLOCK ?= avm_bank
DESIGN_JSON ?= design.json
BUILD ?= build/$(BLOCK)
LOGS := $(BUILD)/logs
export BLOCK DESIGN_JSON BUILD

SHELL := bash
.SHELLFLAGS := -o pipefail -c
THREADS ?= 8
OPENROAD := openroad -threads $(THREADS) -no_init -exit
YOSYS := yosys
# A stage writes its log and run time under logs/, and shows the end of the log when it fails.
STAGE = mkdir -p $(LOGS); start=$$SECONDS; \
	if $(2) > $(LOGS)/$(1).log 2>&1; then echo "$(1): $$((SECONDS - start)) s" | tee -a $(LOGS)/runtimes.txt; \
	else tail -n 30 $(LOGS)/$(1).log; exit 1; fi

LIB_DIR := flow/lib
SETUP := flow/$(BLOCK)/setup.tcl $(LIB_DIR)/load.tcl $(LIB_DIR)/parasitics.tcl
SDC := $(wildcard constraints/$(BLOCK).func.sdc)
RTL := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["files"]))' 2>/dev/null)

.PHONY: synth floorplan global-place scan place repair cts route finish check-floorplan check-floorplan-bad clean-flow

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global-place: $(BUILD)/3_1_global_place.odb
place: $(BUILD)/3_place.odb $(BUILD)/reports/place.png

# SYNTHESIS
$(BUILD)/1_synth.v: $(DESIGN_JSON) $(RTL) $(LIB_DIR)/synth.tcl $(LIB_DIR)/abc_delay.script $(LIB_DIR)/lcu_cells.v flow/$(BLOCK)/setup.tcl
	$(call STAGE,1_synth,$(YOSYS) -c $(LIB_DIR)/synth.tcl)

# FLOORPLAN AND POWER GRID
$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v $(LIB_DIR)/floorplan.tcl flow/$(BLOCK)/floorplan.tcl $(SETUP) $(SDC)
	$(call STAGE,2_1_floorplan,$(OPENROAD) $(LIB_DIR)/floorplan.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_1_floorplan.odb $(LIB_DIR)/pdn.tcl $(SETUP)
	$(call STAGE,2_2_pdn,$(OPENROAD) $(LIB_DIR)/pdn.tcl)

# PLACEMENT
$(BUILD)/3_1_global_place.odb: $(BUILD)/2_floorplan.odb $(LIB_DIR)/global_place.tcl $(SETUP) $(SDC)
	$(call STAGE,3_1_global_place,$(OPENROAD) $(LIB_DIR)/global_place.tcl)

# SCAN CHAINS
scan: $(BUILD)/3_2_scan.odb

$(BUILD)/3_2_scan.odb: $(BUILD)/3_1_global_place.odb $(LIB_DIR)/scan.tcl $(SETUP) $(SDC)
	$(call STAGE,3_2_scan,$(OPENROAD) $(LIB_DIR)/scan.tcl)

$(BUILD)/3_place.odb: $(BUILD)/3_2_scan.odb $(LIB_DIR)/place.tcl $(SETUP) $(SDC)
	$(call STAGE,3_place,$(OPENROAD) $(LIB_DIR)/place.tcl)

repair: $(BUILD)/3_repair.odb

$(BUILD)/3_repair.odb: $(BUILD)/3_place.odb $(LIB_DIR)/repair.tcl $(SETUP) $(SDC)
	$(call STAGE,3_repair,$(OPENROAD) $(LIB_DIR)/repair.tcl)

$(BUILD)/reports/place.png: $(BUILD)/3_place.odb $(LIB_DIR)/image.tcl
	rm -f $@
	$(call STAGE,place_image,env IMAGE_DB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -gui $(LIB_DIR)/image.tcl)
	test -s $@

# CLOCK TREE
cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(BUILD)/3_repair.odb $(LIB_DIR)/cts.tcl flow/$(BLOCK)/clock.tcl $(SETUP) $(SDC)
	$(call STAGE,4_cts,$(OPENROAD) $(LIB_DIR)/cts.tcl)

# ROUTING
.PHONY: global-route
global-route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
finish: $(BUILD)/6_final.gds $(BUILD)/reports/final.png

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(LIB_DIR)/global_route.tcl $(LIB_DIR)/ports.tcl flow/$(BLOCK)/route.tcl flow/$(BLOCK)/clock.tcl $(SETUP) $(SDC)
	$(call STAGE,5_1_grt,$(OPENROAD) $(LIB_DIR)/global_route.tcl)

$(BUILD)/5_route.odb: $(BUILD)/5_1_grt.odb $(LIB_DIR)/route.tcl $(LIB_DIR)/markers.tcl flow/$(BLOCK)/route.tcl $(SETUP)
	$(call STAGE,5_route,$(OPENROAD) $(LIB_DIR)/route.tcl)

# ROUTED REPAIR
.PHONY: eco
eco: $(BUILD)/5_6_opens.odb

# One extraction at nominal and a copy for each corner with its capacitance factor.
$(BUILD)/5_route.spef: $(BUILD)/5_route.odb $(LIB_DIR)/extract.tcl $(SETUP)
	$(call STAGE,5_route_extract,env EXTRACT_DB=$< EXTRACT_STEM=$(BUILD)/5_route $(OPENROAD) $(LIB_DIR)/extract.tcl)

$(BUILD)/5_2_eco.odb: $(BUILD)/5_route.spef $(LIB_DIR)/eco.tcl $(LIB_DIR)/markers.tcl $(LIB_DIR)/ports.tcl flow/$(BLOCK)/eco.tcl flow/$(BLOCK)/route.tcl flow/$(BLOCK)/clock.tcl $(SETUP) $(SDC)
	$(call STAGE,5_2_eco,$(OPENROAD) $(LIB_DIR)/eco.tcl)

# A second round on the first one's extracted routes, with its few changed nets routed incrementally.
$(BUILD)/5_2_eco.spef: $(BUILD)/5_2_eco.odb $(LIB_DIR)/extract.tcl $(SETUP)
	$(call STAGE,5_2_eco_extract,env EXTRACT_DB=$< EXTRACT_STEM=$(BUILD)/5_2_eco $(OPENROAD) $(LIB_DIR)/extract.tcl)

$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_eco.spef $(LIB_DIR)/eco.tcl $(LIB_DIR)/markers.tcl $(LIB_DIR)/ports.tcl flow/$(BLOCK)/eco.tcl flow/$(BLOCK)/route.tcl flow/$(BLOCK)/clock.tcl $(SETUP) $(SDC)
	$(call STAGE,5_3_eco,env ECO_ROUND=2 $(OPENROAD) $(LIB_DIR)/eco.tcl)

# OPEN NETS
# Nets that the second round's extraction shows open lose their wires and are routed again
# (flow/lib/reroute_opens.tcl).
OPENS_PREREQS := $(LIB_DIR)/reroute_opens.tcl $(LIB_DIR)/opens.tcl $(LIB_DIR)/markers.tcl flow/$(BLOCK)/route.tcl $(SETUP) $(SDC)
$(BUILD)/5_3_eco.spef: $(BUILD)/5_3_eco.odb $(LIB_DIR)/extract.tcl $(SETUP)
	$(call STAGE,5_3_eco_extract,env EXTRACT_DB=$< EXTRACT_STEM=$(BUILD)/5_3_eco $(OPENROAD) $(LIB_DIR)/extract.tcl)

$(BUILD)/5_4_opens.odb: $(BUILD)/5_3_eco.spef $(OPENS_PREREQS)
	$(call STAGE,5_4_opens,env OPENS_INPUT=$(BUILD)/5_3_eco.odb OPENS_SPEF_STEM=$(BUILD)/5_3_eco OPENS_OUTPUT=$@ $(OPENROAD) $(LIB_DIR)/reroute_opens.tcl)

# A third round sizes cells on the extracted routes of the second, and its open nets are routed
# again in the same way.
$(BUILD)/5_4_opens.spef: $(BUILD)/5_4_opens.odb $(LIB_DIR)/extract.tcl $(SETUP)
	$(call STAGE,5_4_opens_extract,env EXTRACT_DB=$< EXTRACT_STEM=$(BUILD)/5_4_opens $(OPENROAD) $(LIB_DIR)/extract.tcl)

$(BUILD)/5_5_eco.odb: $(BUILD)/5_4_opens.spef $(LIB_DIR)/eco.tcl $(LIB_DIR)/markers.tcl $(LIB_DIR)/ports.tcl flow/$(BLOCK)/eco.tcl flow/$(BLOCK)/route.tcl flow/$(BLOCK)/clock.tcl $(SETUP) $(SDC)
	$(call STAGE,5_5_eco,env ECO_ROUND=3 $(OPENROAD) $(LIB_DIR)/eco.tcl)

$(BUILD)/5_5_eco.spef: $(BUILD)/5_5_eco.odb $(LIB_DIR)/extract.tcl $(SETUP)
	$(call STAGE,5_5_eco_extract,env EXTRACT_DB=$< EXTRACT_STEM=$(BUILD)/5_5_eco $(OPENROAD) $(LIB_DIR)/extract.tcl)

$(BUILD)/5_6_opens.odb: $(BUILD)/5_5_eco.spef $(OPENS_PREREQS)
	$(call STAGE,5_6_opens,env OPENS_INPUT=$(BUILD)/5_5_eco.odb OPENS_SPEF_STEM=$(BUILD)/5_5_eco OPENS_OUTPUT=$@ $(OPENROAD) $(LIB_DIR)/reroute_opens.tcl)

# FINAL DATABASE AND GDS
# FINISH_INPUT=$(BUILD)/5_route.odb finishes without the routed repair, to judge a routed run alone;
# FINISH_INPUT=$(BUILD)/5_2_eco.odb without its second round, $(BUILD)/5_4_opens.odb without its third.
FINISH_INPUT ?= $(BUILD)/5_6_opens.odb
$(BUILD)/6_final.odb $(BUILD)/6_final.gds: $(FINISH_INPUT) $(LIB_DIR)/finish.tcl $(LIB_DIR)/opens.tcl $(LIB_DIR)/gds.py flow/$(BLOCK)/route.tcl flow/$(BLOCK)/eco.tcl $(SETUP) $(SDC)
	$(call STAGE,6_finish,env FINISH_DB=$(FINISH_INPUT) $(OPENROAD) $(LIB_DIR)/finish.tcl)

# 125 MHZ REVISION
# A timing ECO on the base's final database and its extracted routes, in a folder of its own.
ECO_BUILD ?= $(BUILD)_eco
ECO_PERIOD := 8.0
ECO_ENV := BUILD=$(ECO_BUILD) CLK_PERIOD=$(ECO_PERIOD) ECO_INPUT=$(BUILD)/6_final.odb ECO_SPEF_STEM=$(BUILD)/6_final
.PHONY: eco-revision
eco-revision: $(ECO_BUILD)/6_final.gds

ECO_STAGE = $(subst $(LOGS),$(ECO_BUILD)/logs,$(call STAGE,$(1),$(2)))

$(ECO_BUILD)/5_2_eco.odb: $(BUILD)/6_final.odb $(LIB_DIR)/eco.tcl $(LIB_DIR)/markers.tcl $(LIB_DIR)/ports.tcl flow/$(BLOCK)/eco.tcl flow/$(BLOCK)/route.tcl flow/$(BLOCK)/clock.tcl $(SETUP) $(SDC)
	$(call ECO_STAGE,5_2_eco,env $(ECO_ENV) $(OPENROAD) $(LIB_DIR)/eco.tcl)

$(ECO_BUILD)/5_2_eco.spef: $(ECO_BUILD)/5_2_eco.odb $(LIB_DIR)/extract.tcl $(SETUP)
	$(call ECO_STAGE,5_2_eco_extract,env $(ECO_ENV) EXTRACT_DB=$< EXTRACT_STEM=$(ECO_BUILD)/5_2_eco $(OPENROAD) $(LIB_DIR)/extract.tcl)

$(ECO_BUILD)/5_4_opens.odb: $(ECO_BUILD)/5_2_eco.spef $(OPENS_PREREQS)
	$(call ECO_STAGE,5_4_opens,env $(ECO_ENV) OPENS_INPUT=$(ECO_BUILD)/5_2_eco.odb OPENS_SPEF_STEM=$(ECO_BUILD)/5_2_eco OPENS_OUTPUT=$@ $(OPENROAD) $(LIB_DIR)/reroute_opens.tcl)

# A second revision round sizes cells on the first one's extracted routes.
$(ECO_BUILD)/5_4_opens.spef: $(ECO_BUILD)/5_4_opens.odb $(LIB_DIR)/extract.tcl $(SETUP)
	$(call ECO_STAGE,5_4_opens_extract,env $(ECO_ENV) EXTRACT_DB=$< EXTRACT_STEM=$(ECO_BUILD)/5_4_opens $(OPENROAD) $(LIB_DIR)/extract.tcl)

$(ECO_BUILD)/5_5_eco.odb: $(ECO_BUILD)/5_4_opens.spef $(LIB_DIR)/eco.tcl $(LIB_DIR)/markers.tcl $(LIB_DIR)/ports.tcl flow/$(BLOCK)/eco.tcl flow/$(BLOCK)/route.tcl flow/$(BLOCK)/clock.tcl $(SETUP) $(SDC)
	$(call ECO_STAGE,5_5_eco,env $(ECO_ENV) ECO_ROUND=2 $(OPENROAD) $(LIB_DIR)/eco.tcl)

$(ECO_BUILD)/5_5_eco.spef: $(ECO_BUILD)/5_5_eco.odb $(LIB_DIR)/extract.tcl $(SETUP)
	$(call ECO_STAGE,5_5_eco_extract,env $(ECO_ENV) EXTRACT_DB=$< EXTRACT_STEM=$(ECO_BUILD)/5_5_eco $(OPENROAD) $(LIB_DIR)/extract.tcl)

$(ECO_BUILD)/5_6_opens.odb: $(ECO_BUILD)/5_5_eco.spef $(OPENS_PREREQS)
	$(call ECO_STAGE,5_6_opens,env $(ECO_ENV) OPENS_INPUT=$(ECO_BUILD)/5_5_eco.odb OPENS_SPEF_STEM=$(ECO_BUILD)/5_5_eco OPENS_OUTPUT=$@ $(OPENROAD) $(LIB_DIR)/reroute_opens.tcl)

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/5_6_opens.odb $(LIB_DIR)/finish.tcl $(LIB_DIR)/opens.tcl $(LIB_DIR)/gds.py flow/$(BLOCK)/route.tcl flow/$(BLOCK)/eco.tcl $(SETUP) $(SDC)
	$(call ECO_STAGE,6_finish,env $(ECO_ENV) FINISH_DB=$(ECO_BUILD)/5_6_opens.odb $(OPENROAD) $(LIB_DIR)/finish.tcl)

$(BUILD)/reports/final.png: $(BUILD)/6_final.odb $(LIB_DIR)/image.tcl
	rm -f $@
	$(call STAGE,final_image,env IMAGE_DB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -gui $(LIB_DIR)/image.tcl)
	test -s $@

# CHECKS
CHECK_DB ?= $(BUILD)/3_1_global_place.odb
check-floorplan: $(CHECK_DB) scripts/check_floorplan.tcl
	mkdir -p $(LOGS)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

clean-flow:
	rm -rf $(BUILD)

# The floorplan check must fail on a database whose macro faces away from its channel, whose
# read register has left its channel and whose signal net has a wire on TopMetal1. That database
# comes from global placement, before the chains are stitched, so the chain items fail too.
BAD_DB := $(BUILD)/bad_rotated_macro.odb
check-floorplan-bad: $(BUILD)/3_1_global_place.odb scripts/check_floorplan.tcl tests/cases/floorplan/rotate_macro.tcl tests/cases/floorplan/high_wire.tcl
	mkdir -p $(LOGS)
	SOURCE_DB=$< BAD_DB=$(BAD_DB) $(OPENROAD) tests/cases/floorplan/rotate_macro.tcl > $(LOGS)/bad_rotated_macro.log 2>&1
	BAD_DB=$(BAD_DB) $(OPENROAD) tests/cases/floorplan/high_wire.tcl > $(LOGS)/bad_high_wire.log 2>&1
	if CHECK_DB=$(BAD_DB) $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a rotated macro"; exit 1; fi
	grep "FAIL macro_pins_face_channel" $(LOGS)/check_floorplan_bad.log
	grep "FAIL read_registers_in_channel" $(LOGS)/check_floorplan_bad.log
	grep "FAIL signal_wires_layers" $(LOGS)/check_floorplan_bad.log
	grep "FAIL scan_chain_0" $(LOGS)/check_floorplan_bad.log

# POWER FEED POINTS
# Sign-off feeds the grid where the chip's TopMetal2 straps cross the block's TopMetal1 straps.
.PHONY: power-sources
power-sources: $(BUILD)/2_floorplan.odb $(LIB_DIR)/power_sources.tcl flow/$(BLOCK)/route.tcl
	FEED_DB=$< $(OPENROAD) $(LIB_DIR)/power_sources.tcl

# HAND-OFF VIEWS
# Each timing view is written in a session with only its corner loaded.
.PHONY: handoff
HANDOFF := $(BUILD)/handoff
handoff: $(BUILD)/6_final.gds $(LIB_DIR)/handoff.tcl $(SETUP)
	mkdir -p $(HANDOFF) $(LOGS)
	CORNERS=slow ABSTRACT=1 $(OPENROAD) $(LIB_DIR)/handoff.tcl > $(LOGS)/handoff_slow.log 2>&1
	CORNERS=fast $(OPENROAD) $(LIB_DIR)/handoff.tcl > $(LOGS)/handoff_fast.log 2>&1
	cp $(BUILD)/6_final.gds $(HANDOFF)/$(BLOCK).gds
	cp $(BUILD)/6_final.v $(HANDOFF)/$(BLOCK).v
	cp $(BUILD)/6_final.spef $(HANDOFF)/$(BLOCK).spef
	cp constraints/$(BLOCK).func.sdc constraints/$(BLOCK).shift.sdc $(HANDOFF)/
	test -s $(HANDOFF)/$(BLOCK).lef -a -s $(HANDOFF)/$(BLOCK)_slow.lib -a -s $(HANDOFF)/$(BLOCK)_fast.lib
