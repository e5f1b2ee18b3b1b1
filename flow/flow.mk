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
SETUP := flow/$(BLOCK)/setup.tcl $(LIB_DIR)/load.tcl $(LIB_DIR)/parasitics.tcl $(DESIGN_JSON)
SDC := $(wildcard constraints/$(BLOCK).func.sdc)
RTL := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["files"]))' 2>/dev/null)

.PHONY: synth floorplan global-place scan place repair cts route finish check-floorplan check-floorplan-bad clean-flow stage-keys FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global-place: $(BUILD)/3_1_global_place.odb
place: $(BUILD)/3_place.odb $(BUILD)/reports/place.png

# STAGE KEYS
# Each stage is redone when the content of what it reads changes, never because of a file date.
# Its key, $(BUILD)/keys/<stage>.key, holds the settings that make gives it, the hash of the key
# of the stage whose database it reads, and the content hash of each script, settings file,
# constraint and RTL file that it reads (flow/lib/stage_key.sh). The key file is written only
# when that text changes, and a stage's output depends on its key file alone; the database that
# it reads is an order-only prerequisite, since a change to it shows in the upstream key.
# The thread count is not part of a key: results repeat exactly at a fixed count, so pin it
# (THREADS=8 for every recorded run).
# KEY_RULE: stage, upstream stage, settings, files.
KEYS = $(BUILD)/keys
define KEY_RULE
$$(KEYS)/$(1).key: FORCE $(if $(2),$$(KEYS)/$(2).key)
	@flow/lib/stage_key.sh $$@ "$(3)" "$(if $(2),$$(KEYS)/$(2).key)" $(4)
endef
FORCE:
KEY_SCRIPT := flow/lib/stage_key.sh
# SYNTHESIS
$(eval $(call KEY_RULE,1_synth,,,$(KEY_SCRIPT) $(DESIGN_JSON) $(RTL) $(LIB_DIR)/synth.tcl $(LIB_DIR)/abc_delay.script $(LIB_DIR)/lcu_cells.v flow/$(BLOCK)/setup.tcl))
$(BUILD)/1_synth.v: $(KEYS)/1_synth.key
	$(call STAGE,1_synth,$(YOSYS) -c $(LIB_DIR)/synth.tcl)

# FLOORPLAN AND POWER GRID
$(eval $(call KEY_RULE,2_1_floorplan,1_synth,,$(LIB_DIR)/floorplan.tcl flow/$(BLOCK)/floorplan.tcl $(SETUP) $(SDC)))
$(BUILD)/2_1_floorplan.odb: $(KEYS)/2_1_floorplan.key | $(BUILD)/1_synth.v
	$(call STAGE,2_1_floorplan,$(OPENROAD) $(LIB_DIR)/floorplan.tcl)

$(eval $(call KEY_RULE,2_2_pdn,2_1_floorplan,,$(LIB_DIR)/pdn.tcl $(SETUP)))
$(BUILD)/2_floorplan.odb: $(KEYS)/2_2_pdn.key | $(BUILD)/2_1_floorplan.odb
	$(call STAGE,2_2_pdn,$(OPENROAD) $(LIB_DIR)/pdn.tcl)

# PLACEMENT
$(eval $(call KEY_RULE,3_1_global_place,2_2_pdn,,$(LIB_DIR)/global_place.tcl $(SETUP) $(SDC)))
$(BUILD)/3_1_global_place.odb: $(KEYS)/3_1_global_place.key | $(BUILD)/2_floorplan.odb
	$(call STAGE,3_1_global_place,$(OPENROAD) $(LIB_DIR)/global_place.tcl)

# SCAN CHAINS
scan: $(BUILD)/3_2_scan.odb

$(eval $(call KEY_RULE,3_2_scan,3_1_global_place,,$(LIB_DIR)/scan.tcl $(SETUP) $(SDC)))
$(BUILD)/3_2_scan.odb: $(KEYS)/3_2_scan.key | $(BUILD)/3_1_global_place.odb
	$(call STAGE,3_2_scan,$(OPENROAD) $(LIB_DIR)/scan.tcl)

$(eval $(call KEY_RULE,3_place,3_2_scan,,$(LIB_DIR)/place.tcl $(SETUP) $(SDC)))
$(BUILD)/3_place.odb: $(KEYS)/3_place.key | $(BUILD)/3_2_scan.odb
	$(call STAGE,3_place,$(OPENROAD) $(LIB_DIR)/place.tcl)

repair: $(BUILD)/3_repair.odb

$(eval $(call KEY_RULE,3_repair,3_place,,$(LIB_DIR)/repair.tcl $(SETUP) $(SDC)))
$(BUILD)/3_repair.odb: $(KEYS)/3_repair.key | $(BUILD)/3_place.odb
	$(call STAGE,3_repair,$(OPENROAD) $(LIB_DIR)/repair.tcl)

$(eval $(call KEY_RULE,place_image,3_place,,$(LIB_DIR)/image.tcl))
$(BUILD)/reports/place.png: $(KEYS)/place_image.key | $(BUILD)/3_place.odb
	rm -f $@
	$(call STAGE,place_image,env IMAGE_DB=$(BUILD)/3_place.odb IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -gui $(LIB_DIR)/image.tcl)
	test -s $@

# CLOCK TREE
cts: $(BUILD)/4_cts.odb

$(eval $(call KEY_RULE,4_cts,3_repair,,$(LIB_DIR)/cts.tcl flow/$(BLOCK)/clock.tcl $(SETUP) $(SDC)))
$(BUILD)/4_cts.odb: $(KEYS)/4_cts.key | $(BUILD)/3_repair.odb
	$(call STAGE,4_cts,$(OPENROAD) $(LIB_DIR)/cts.tcl)

# ROUTING
.PHONY: global-route
global-route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
finish: $(BUILD)/6_final.gds $(BUILD)/reports/final.png $(BUILD)/reports/units.png

$(eval $(call KEY_RULE,5_1_grt,4_cts,,$(LIB_DIR)/global_route.tcl $(LIB_DIR)/ports.tcl flow/$(BLOCK)/route.tcl flow/$(BLOCK)/clock.tcl $(SETUP) $(SDC)))
$(BUILD)/5_1_grt.odb: $(KEYS)/5_1_grt.key | $(BUILD)/4_cts.odb
	$(call STAGE,5_1_grt,$(OPENROAD) $(LIB_DIR)/global_route.tcl)

$(eval $(call KEY_RULE,5_route,5_1_grt,,$(LIB_DIR)/route.tcl $(LIB_DIR)/markers.tcl flow/$(BLOCK)/route.tcl $(SETUP)))
$(BUILD)/5_route.odb: $(KEYS)/5_route.key | $(BUILD)/5_1_grt.odb
	$(call STAGE,5_route,$(OPENROAD) $(LIB_DIR)/route.tcl)

# ROUTED REPAIR
# Why three rounds: each round judges the nets that it changes by a placement estimate, and in
# R27 that estimate read better than the extraction that followed it (round one -0.455 ns after
# extraction, round two +0.254 ns by estimate and -0.088 ns extracted, round three +0.322 ns by
# estimate and +0.205 ns extracted). Round one repairs the detailed route's misses with cells
# free to move and routes the changed nets again; round two repairs what round one's extraction
# shows, with unchanged cells locked; round three sizes cells alone, which adds no net and so no
# estimated wire. Each round's settings are in a file of their own (flow/$(BLOCK)/eco_round*.tcl)
# and ECO_SETTINGS names it; flow/$(BLOCK)/eco.tcl holds what every round shares.
.PHONY: eco
eco: $(BUILD)/5_6_opens.odb
ECO_FILES := $(LIB_DIR)/eco.tcl $(LIB_DIR)/markers.tcl $(LIB_DIR)/ports.tcl flow/$(BLOCK)/eco.tcl flow/$(BLOCK)/route.tcl flow/$(BLOCK)/clock.tcl $(SETUP) $(SDC)
EXTRACT_FILES := $(LIB_DIR)/extract.tcl $(SETUP)
OPENS_FILES := $(LIB_DIR)/reroute_opens.tcl $(LIB_DIR)/opens.tcl $(LIB_DIR)/markers.tcl flow/$(BLOCK)/route.tcl $(SETUP) $(SDC)
FINISH_FILES := $(LIB_DIR)/finish.tcl $(LIB_DIR)/opens.tcl flow/$(BLOCK)/route.tcl flow/$(BLOCK)/eco.tcl $(SETUP) $(SDC)
GDS_FILES := $(LIB_DIR)/gds.tcl $(LIB_DIR)/gds.py flow/$(BLOCK)/setup.tcl

# One extraction at nominal and a copy for each corner with its capacitance factor.
$(eval $(call KEY_RULE,5_route_extract,5_route,,$(EXTRACT_FILES)))
$(BUILD)/5_route.spef: $(KEYS)/5_route_extract.key | $(BUILD)/5_route.odb
	$(call STAGE,5_route_extract,env EXTRACT_DB=$(BUILD)/5_route.odb EXTRACT_STEM=$(BUILD)/5_route $(OPENROAD) $(LIB_DIR)/extract.tcl)

ROUND1_ENV := ECO_SETTINGS=flow/$(BLOCK)/eco_round1.tcl
$(eval $(call KEY_RULE,5_2_eco,5_route_extract,$(ROUND1_ENV),$(ECO_FILES) flow/$(BLOCK)/eco_round1.tcl))
$(BUILD)/5_2_eco.odb: $(KEYS)/5_2_eco.key | $(BUILD)/5_route.spef
	$(call STAGE,5_2_eco,env $(ROUND1_ENV) $(OPENROAD) $(LIB_DIR)/eco.tcl)

# A second round on the first one's extracted routes, with its few changed nets routed incrementally.
$(eval $(call KEY_RULE,5_2_eco_extract,5_2_eco,,$(EXTRACT_FILES)))
$(BUILD)/5_2_eco.spef: $(KEYS)/5_2_eco_extract.key | $(BUILD)/5_2_eco.odb
	$(call STAGE,5_2_eco_extract,env EXTRACT_DB=$(BUILD)/5_2_eco.odb EXTRACT_STEM=$(BUILD)/5_2_eco $(OPENROAD) $(LIB_DIR)/extract.tcl)

ROUND2_ENV := ECO_SETTINGS=flow/$(BLOCK)/eco_round2.tcl
$(eval $(call KEY_RULE,5_3_eco,5_2_eco_extract,$(ROUND2_ENV),$(ECO_FILES) flow/$(BLOCK)/eco_round2.tcl \
	$(LIB_DIR)/eco_unbuffer.tcl $(LIB_DIR)/eco_move.tcl))
$(BUILD)/5_3_eco.odb: $(KEYS)/5_3_eco.key | $(BUILD)/5_2_eco.spef
	$(call STAGE,5_3_eco,env $(ROUND2_ENV) $(OPENROAD) $(LIB_DIR)/eco.tcl)

# OPEN NETS
# Nets that the second round's extraction shows open lose their wires and are routed again
# (flow/lib/reroute_opens.tcl).
$(eval $(call KEY_RULE,5_3_eco_extract,5_3_eco,,$(EXTRACT_FILES)))
$(BUILD)/5_3_eco.spef: $(KEYS)/5_3_eco_extract.key | $(BUILD)/5_3_eco.odb
	$(call STAGE,5_3_eco_extract,env EXTRACT_DB=$(BUILD)/5_3_eco.odb EXTRACT_STEM=$(BUILD)/5_3_eco $(OPENROAD) $(LIB_DIR)/extract.tcl)

$(eval $(call KEY_RULE,5_4_opens,5_3_eco_extract,,$(OPENS_FILES)))
$(BUILD)/5_4_opens.odb: $(KEYS)/5_4_opens.key | $(BUILD)/5_3_eco.spef
	$(call STAGE,5_4_opens,env OPENS_INPUT=$(BUILD)/5_3_eco.odb OPENS_SPEF_STEM=$(BUILD)/5_3_eco OPENS_OUTPUT=$@ $(OPENROAD) $(LIB_DIR)/reroute_opens.tcl)

# A third round sizes cells on the extracted routes of the second, and its open nets are routed
# again in the same way.
$(eval $(call KEY_RULE,5_4_opens_extract,5_4_opens,,$(EXTRACT_FILES)))
$(BUILD)/5_4_opens.spef: $(KEYS)/5_4_opens_extract.key | $(BUILD)/5_4_opens.odb
	$(call STAGE,5_4_opens_extract,env EXTRACT_DB=$(BUILD)/5_4_opens.odb EXTRACT_STEM=$(BUILD)/5_4_opens $(OPENROAD) $(LIB_DIR)/extract.tcl)

ROUND3_ENV := ECO_SETTINGS=flow/$(BLOCK)/eco_round3.tcl
$(eval $(call KEY_RULE,5_5_eco,5_4_opens_extract,$(ROUND3_ENV),$(ECO_FILES) flow/$(BLOCK)/eco_round3.tcl))
$(BUILD)/5_5_eco.odb: $(KEYS)/5_5_eco.key | $(BUILD)/5_4_opens.spef
	$(call STAGE,5_5_eco,env $(ROUND3_ENV) $(OPENROAD) $(LIB_DIR)/eco.tcl)

$(eval $(call KEY_RULE,5_5_eco_extract,5_5_eco,,$(EXTRACT_FILES)))
$(BUILD)/5_5_eco.spef: $(KEYS)/5_5_eco_extract.key | $(BUILD)/5_5_eco.odb
	$(call STAGE,5_5_eco_extract,env EXTRACT_DB=$(BUILD)/5_5_eco.odb EXTRACT_STEM=$(BUILD)/5_5_eco $(OPENROAD) $(LIB_DIR)/extract.tcl)

$(eval $(call KEY_RULE,5_6_opens,5_5_eco_extract,,$(OPENS_FILES)))
$(BUILD)/5_6_opens.odb: $(KEYS)/5_6_opens.key | $(BUILD)/5_5_eco.spef
	$(call STAGE,5_6_opens,env OPENS_INPUT=$(BUILD)/5_5_eco.odb OPENS_SPEF_STEM=$(BUILD)/5_5_eco OPENS_OUTPUT=$@ $(OPENROAD) $(LIB_DIR)/reroute_opens.tcl)

# DETOURED NETS
# A net that is routed round the macros and so breaks the slew limit at its load gets a repeater
# at the middle of its path (flow/lib/detour.tcl), on the third round's extracted routes.
DETOUR_FILES := $(LIB_DIR)/detour.tcl $(LIB_DIR)/markers.tcl flow/$(BLOCK)/route.tcl $(SETUP) $(SDC)
$(eval $(call KEY_RULE,5_6_opens_extract,5_6_opens,,$(EXTRACT_FILES)))
$(BUILD)/5_6_opens.spef: $(KEYS)/5_6_opens_extract.key | $(BUILD)/5_6_opens.odb
	$(call STAGE,5_6_opens_extract,env EXTRACT_DB=$(BUILD)/5_6_opens.odb EXTRACT_STEM=$(BUILD)/5_6_opens $(OPENROAD) $(LIB_DIR)/extract.tcl)

$(eval $(call KEY_RULE,5_7_detour,5_6_opens_extract,,$(DETOUR_FILES)))
$(BUILD)/5_7_detour.odb: $(KEYS)/5_7_detour.key | $(BUILD)/5_6_opens.spef
	$(call STAGE,5_7_detour,env DETOUR_INPUT=$(BUILD)/5_6_opens.odb DETOUR_SPEF_STEM=$(BUILD)/5_6_opens DETOUR_OUTPUT=$@ $(OPENROAD) $(LIB_DIR)/detour.tcl)

# FINAL DATABASE AND GDS
# FINISH_FROM=5_route finishes without the routed repair, to judge a routed run alone;
# FINISH_FROM=5_2_eco without its second round, 5_4_opens without its third, 5_6_opens without
# the repeaters on detoured nets. The stage key names the database that the finish read.
FINISH_FROM ?= 5_7_detour
$(eval $(call KEY_RULE,6_finish,$(FINISH_FROM),,$(FINISH_FILES)))
$(BUILD)/6_final.odb: $(KEYS)/6_finish.key | $(BUILD)/$(FINISH_FROM).odb
	$(call STAGE,6_finish,env FINISH_DB=$(BUILD)/$(FINISH_FROM).odb $(OPENROAD) $(LIB_DIR)/finish.tcl)

# The GDS and its fill are a stage of their own, so that a change of fill streams the GDS again
# and leaves the database, and the revision built on it, as they are.
$(eval $(call KEY_RULE,6_gds,6_finish,,$(GDS_FILES)))
$(BUILD)/6_final.gds: $(KEYS)/6_gds.key | $(BUILD)/6_final.odb
	$(call STAGE,6_gds,$(OPENROAD) $(LIB_DIR)/gds.tcl)

# 125 MHZ REVISION
# A timing ECO on the base's final database and its extracted routes, in a folder of its own.
# Its first stage's key reads the key of the base's finish.
ECO_BUILD ?= $(BUILD)_eco
ECO_PERIOD := 8.0
ECO_KEYS = $(ECO_BUILD)/keys
ECO_ENV := BUILD=$(ECO_BUILD) CLK_PERIOD=$(ECO_PERIOD) ECO_INPUT=$(BUILD)/6_final.odb ECO_SPEF_STEM=$(BUILD)/6_final
.PHONY: eco-revision
eco-revision: $(ECO_BUILD)/6_final.gds

ECO_STAGE = $(subst $(LOGS),$(ECO_BUILD)/logs,$(call STAGE,$(1),$(2)))
# ECO_KEY_RULE: stage, upstream key file, settings, files.
define ECO_KEY_RULE
$$(ECO_KEYS)/$(1).key: FORCE $(2)
	@flow/lib/stage_key.sh $$@ "$(3)" "$(2)" $(4)
endef

REVISION1_ENV := $(ECO_ENV) ECO_SETTINGS=flow/$(BLOCK)/eco_revision1.tcl
$(eval $(call ECO_KEY_RULE,5_2_eco,$(KEYS)/6_finish.key,$(REVISION1_ENV),$(ECO_FILES) flow/$(BLOCK)/eco_revision1.tcl))
$(ECO_BUILD)/5_2_eco.odb: $(ECO_KEYS)/5_2_eco.key | $(BUILD)/6_final.odb
	$(call ECO_STAGE,5_2_eco,env $(REVISION1_ENV) $(OPENROAD) $(LIB_DIR)/eco.tcl)

$(eval $(call ECO_KEY_RULE,5_2_eco_extract,$(ECO_KEYS)/5_2_eco.key,$(ECO_ENV),$(EXTRACT_FILES)))
$(ECO_BUILD)/5_2_eco.spef: $(ECO_KEYS)/5_2_eco_extract.key | $(ECO_BUILD)/5_2_eco.odb
	$(call ECO_STAGE,5_2_eco_extract,env $(ECO_ENV) EXTRACT_DB=$(ECO_BUILD)/5_2_eco.odb EXTRACT_STEM=$(ECO_BUILD)/5_2_eco $(OPENROAD) $(LIB_DIR)/extract.tcl)

$(eval $(call ECO_KEY_RULE,5_4_opens,$(ECO_KEYS)/5_2_eco_extract.key,$(ECO_ENV),$(OPENS_FILES)))
$(ECO_BUILD)/5_4_opens.odb: $(ECO_KEYS)/5_4_opens.key | $(ECO_BUILD)/5_2_eco.spef
	$(call ECO_STAGE,5_4_opens,env $(ECO_ENV) OPENS_INPUT=$(ECO_BUILD)/5_2_eco.odb OPENS_SPEF_STEM=$(ECO_BUILD)/5_2_eco OPENS_OUTPUT=$@ $(OPENROAD) $(LIB_DIR)/reroute_opens.tcl)

# A second revision round sizes cells on the first one's extracted routes.
$(eval $(call ECO_KEY_RULE,5_4_opens_extract,$(ECO_KEYS)/5_4_opens.key,$(ECO_ENV),$(EXTRACT_FILES)))
$(ECO_BUILD)/5_4_opens.spef: $(ECO_KEYS)/5_4_opens_extract.key | $(ECO_BUILD)/5_4_opens.odb
	$(call ECO_STAGE,5_4_opens_extract,env $(ECO_ENV) EXTRACT_DB=$(ECO_BUILD)/5_4_opens.odb EXTRACT_STEM=$(ECO_BUILD)/5_4_opens $(OPENROAD) $(LIB_DIR)/extract.tcl)

REVISION2_ENV := $(ECO_ENV) ECO_SETTINGS=flow/$(BLOCK)/eco_revision2.tcl
$(eval $(call ECO_KEY_RULE,5_5_eco,$(ECO_KEYS)/5_4_opens_extract.key,$(REVISION2_ENV),$(ECO_FILES) flow/$(BLOCK)/eco_revision2.tcl))
$(ECO_BUILD)/5_5_eco.odb: $(ECO_KEYS)/5_5_eco.key | $(ECO_BUILD)/5_4_opens.spef
	$(call ECO_STAGE,5_5_eco,env $(REVISION2_ENV) $(OPENROAD) $(LIB_DIR)/eco.tcl)

$(eval $(call ECO_KEY_RULE,5_5_eco_extract,$(ECO_KEYS)/5_5_eco.key,$(ECO_ENV),$(EXTRACT_FILES)))
$(ECO_BUILD)/5_5_eco.spef: $(ECO_KEYS)/5_5_eco_extract.key | $(ECO_BUILD)/5_5_eco.odb
	$(call ECO_STAGE,5_5_eco_extract,env $(ECO_ENV) EXTRACT_DB=$(ECO_BUILD)/5_5_eco.odb EXTRACT_STEM=$(ECO_BUILD)/5_5_eco $(OPENROAD) $(LIB_DIR)/extract.tcl)

$(eval $(call ECO_KEY_RULE,5_6_opens,$(ECO_KEYS)/5_5_eco_extract.key,$(ECO_ENV),$(OPENS_FILES)))
$(ECO_BUILD)/5_6_opens.odb: $(ECO_KEYS)/5_6_opens.key | $(ECO_BUILD)/5_5_eco.spef
	$(call ECO_STAGE,5_6_opens,env $(ECO_ENV) OPENS_INPUT=$(ECO_BUILD)/5_5_eco.odb OPENS_SPEF_STEM=$(ECO_BUILD)/5_5_eco OPENS_OUTPUT=$@ $(OPENROAD) $(LIB_DIR)/reroute_opens.tcl)

# A third revision round gives the registers that capture the failing paths a later clock, by
# making their leaf buffers smaller (flow/lib/eco_skew.tcl), and then sizes what is left.
$(eval $(call ECO_KEY_RULE,5_6_opens_extract,$(ECO_KEYS)/5_6_opens.key,$(ECO_ENV),$(EXTRACT_FILES)))
$(ECO_BUILD)/5_6_opens.spef: $(ECO_KEYS)/5_6_opens_extract.key | $(ECO_BUILD)/5_6_opens.odb
	$(call ECO_STAGE,5_6_opens_extract,env $(ECO_ENV) EXTRACT_DB=$(ECO_BUILD)/5_6_opens.odb EXTRACT_STEM=$(ECO_BUILD)/5_6_opens $(OPENROAD) $(LIB_DIR)/extract.tcl)

REVISION3_ENV := $(ECO_ENV) ECO_SETTINGS=flow/$(BLOCK)/eco_revision3.tcl
$(eval $(call ECO_KEY_RULE,5_7_eco,$(ECO_KEYS)/5_6_opens_extract.key,$(REVISION3_ENV),$(ECO_FILES) flow/$(BLOCK)/eco_revision3.tcl $(LIB_DIR)/eco_skew.tcl \
	$(LIB_DIR)/eco_unbuffer.tcl $(LIB_DIR)/eco_move.tcl))
$(ECO_BUILD)/5_7_eco.odb: $(ECO_KEYS)/5_7_eco.key | $(ECO_BUILD)/5_6_opens.spef
	$(call ECO_STAGE,5_7_eco,env $(REVISION3_ENV) $(OPENROAD) $(LIB_DIR)/eco.tcl)

$(eval $(call ECO_KEY_RULE,5_7_eco_extract,$(ECO_KEYS)/5_7_eco.key,$(ECO_ENV),$(EXTRACT_FILES)))
$(ECO_BUILD)/5_7_eco.spef: $(ECO_KEYS)/5_7_eco_extract.key | $(ECO_BUILD)/5_7_eco.odb
	$(call ECO_STAGE,5_7_eco_extract,env $(ECO_ENV) EXTRACT_DB=$(ECO_BUILD)/5_7_eco.odb EXTRACT_STEM=$(ECO_BUILD)/5_7_eco $(OPENROAD) $(LIB_DIR)/extract.tcl)

$(eval $(call ECO_KEY_RULE,5_8_opens,$(ECO_KEYS)/5_7_eco_extract.key,$(ECO_ENV),$(OPENS_FILES)))
$(ECO_BUILD)/5_8_opens.odb: $(ECO_KEYS)/5_8_opens.key | $(ECO_BUILD)/5_7_eco.spef
	$(call ECO_STAGE,5_8_opens,env $(ECO_ENV) OPENS_INPUT=$(ECO_BUILD)/5_7_eco.odb OPENS_SPEF_STEM=$(ECO_BUILD)/5_7_eco OPENS_OUTPUT=$@ $(OPENROAD) $(LIB_DIR)/reroute_opens.tcl)

$(eval $(call ECO_KEY_RULE,5_8_opens_extract,$(ECO_KEYS)/5_8_opens.key,$(ECO_ENV),$(EXTRACT_FILES)))
$(ECO_BUILD)/5_8_opens.spef: $(ECO_KEYS)/5_8_opens_extract.key | $(ECO_BUILD)/5_8_opens.odb
	$(call ECO_STAGE,5_8_opens_extract,env $(ECO_ENV) EXTRACT_DB=$(ECO_BUILD)/5_8_opens.odb EXTRACT_STEM=$(ECO_BUILD)/5_8_opens $(OPENROAD) $(LIB_DIR)/extract.tcl)

$(eval $(call ECO_KEY_RULE,5_9_detour,$(ECO_KEYS)/5_8_opens_extract.key,$(ECO_ENV),$(DETOUR_FILES)))
$(ECO_BUILD)/5_9_detour.odb: $(ECO_KEYS)/5_9_detour.key | $(ECO_BUILD)/5_8_opens.spef
	$(call ECO_STAGE,5_9_detour,env $(ECO_ENV) DETOUR_INPUT=$(ECO_BUILD)/5_8_opens.odb DETOUR_SPEF_STEM=$(ECO_BUILD)/5_8_opens DETOUR_OUTPUT=$@ $(OPENROAD) $(LIB_DIR)/detour.tcl)

$(eval $(call ECO_KEY_RULE,6_finish,$(ECO_KEYS)/5_9_detour.key,$(ECO_ENV),$(FINISH_FILES)))
$(ECO_BUILD)/6_final.odb: $(ECO_KEYS)/6_finish.key | $(ECO_BUILD)/5_9_detour.odb
	$(call ECO_STAGE,6_finish,env $(ECO_ENV) FINISH_DB=$(ECO_BUILD)/5_9_detour.odb $(OPENROAD) $(LIB_DIR)/finish.tcl)

$(eval $(call ECO_KEY_RULE,6_gds,$(ECO_KEYS)/6_finish.key,$(ECO_ENV),$(GDS_FILES)))
$(ECO_BUILD)/6_final.gds: $(ECO_KEYS)/6_gds.key | $(ECO_BUILD)/6_final.odb
	$(call ECO_STAGE,6_gds,env $(ECO_ENV) $(OPENROAD) $(LIB_DIR)/gds.tcl)

# make stage-status lists, for every stage of both revisions, whether its output is current with
# its key (the keys are written first, which redoes nothing by itself).
BASE_STAGES := 1_synth:1_synth.v 2_1_floorplan:2_1_floorplan.odb 2_2_pdn:2_floorplan.odb \
	3_1_global_place:3_1_global_place.odb 3_2_scan:3_2_scan.odb 3_place:3_place.odb \
	3_repair:3_repair.odb 4_cts:4_cts.odb 5_1_grt:5_1_grt.odb 5_route:5_route.odb \
	5_route_extract:5_route.spef 5_2_eco:5_2_eco.odb 5_2_eco_extract:5_2_eco.spef \
	5_3_eco:5_3_eco.odb 5_3_eco_extract:5_3_eco.spef 5_4_opens:5_4_opens.odb \
	5_4_opens_extract:5_4_opens.spef 5_5_eco:5_5_eco.odb 5_5_eco_extract:5_5_eco.spef \
	5_6_opens:5_6_opens.odb 5_6_opens_extract:5_6_opens.spef 5_7_detour:5_7_detour.odb \
	6_finish:6_final.odb 6_gds:6_final.gds
REVISION_STAGES := 5_2_eco:5_2_eco.odb 5_2_eco_extract:5_2_eco.spef 5_4_opens:5_4_opens.odb \
	5_4_opens_extract:5_4_opens.spef 5_5_eco:5_5_eco.odb 5_5_eco_extract:5_5_eco.spef \
	5_6_opens:5_6_opens.odb 5_6_opens_extract:5_6_opens.spef 5_7_eco:5_7_eco.odb \
	5_7_eco_extract:5_7_eco.spef 5_8_opens:5_8_opens.odb 5_8_opens_extract:5_8_opens.spef \
	5_9_detour:5_9_detour.odb 6_finish:6_final.odb 6_gds:6_final.gds
.PHONY: stage-status
stage-status: $(foreach s,$(BASE_STAGES),$(KEYS)/$(firstword $(subst :, ,$(s))).key) \
		$(foreach s,$(REVISION_STAGES),$(ECO_KEYS)/$(firstword $(subst :, ,$(s))).key)
	@for pair in $(BASE_STAGES:%=$(BUILD):%) $(REVISION_STAGES:%=$(ECO_BUILD):%); do \
	    IFS=: read -r folder stage output <<< "$$pair"; \
	    if [ "$$folder/$$output" -nt "$$folder/keys/$$stage.key" ]; then state=current; \
	    elif [ -e "$$folder/$$output" ]; then state=stale; else state=missing; fi; \
	    printf '%-20s %-18s %s\n' "$$folder" "$$stage" "$$state"; \
	done

# The final base drawn by unit (flow/lib/unit_map.tcl names each cell's unit, flow/lib/unit_image.py
# draws them), for the README.
$(eval $(call KEY_RULE,unit_image,6_finish,,$(LIB_DIR)/unit_map.tcl $(LIB_DIR)/unit_image.py))
$(BUILD)/reports/units.png: $(KEYS)/unit_image.key | $(BUILD)/6_final.odb
	rm -f $@
	$(call STAGE,unit_map,env IMAGE_DB=$(BUILD)/6_final.odb UNIT_MAP=$(BUILD)/reports/units.txt $(OPENROAD) $(LIB_DIR)/unit_map.tcl)
	$(call STAGE,unit_image,$(PYTHON_EXE) $(LIB_DIR)/unit_image.py $(BUILD)/reports/units.txt $@ 1200)
	test -s $@

$(eval $(call KEY_RULE,final_image,6_finish,,$(LIB_DIR)/image.tcl))
$(BUILD)/reports/final.png: $(KEYS)/final_image.key | $(BUILD)/6_final.odb
	rm -f $@
	$(call STAGE,final_image,env IMAGE_DB=$(BUILD)/6_final.odb IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -gui $(LIB_DIR)/image.tcl)
	test -s $@

# CHECKS
CHECK_DB ?= $(BUILD)/3_1_global_place.odb
check-floorplan: $(CHECK_DB) scripts/check_floorplan.tcl
	mkdir -p $(LOGS)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

clean-flow:
	rm -rf $(BUILD)

# The floorplan check must fail on a database whose macro faces away from its channel, whose
# read register has left its channel, whose signal net has a wire on TopMetal1 and whose macro pins
# straddle a global-route cell boundary. That database comes from global placement, before the
# chains are stitched, so the chain items fail too.
BAD_DB := $(BUILD)/bad_rotated_macro.odb
check-floorplan-bad: $(BUILD)/3_1_global_place.odb scripts/check_floorplan.tcl tests/cases/floorplan/rotate_macro.tcl tests/cases/floorplan/high_wire.tcl tests/cases/floorplan/pin_on_boundary.tcl
	mkdir -p $(LOGS)
	SOURCE_DB=$< BAD_DB=$(BAD_DB) $(OPENROAD) tests/cases/floorplan/rotate_macro.tcl > $(LOGS)/bad_rotated_macro.log 2>&1
	BAD_DB=$(BAD_DB) $(OPENROAD) tests/cases/floorplan/high_wire.tcl > $(LOGS)/bad_high_wire.log 2>&1
	BAD_DB=$(BAD_DB) $(OPENROAD) tests/cases/floorplan/pin_on_boundary.tcl > $(LOGS)/bad_pin_on_boundary.log 2>&1
	if CHECK_DB=$(BAD_DB) $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a rotated macro"; exit 1; fi
	grep "FAIL macro_pins_face_channel" $(LOGS)/check_floorplan_bad.log
	grep "FAIL read_registers_in_channel" $(LOGS)/check_floorplan_bad.log
	grep "FAIL signal_wires_layers" $(LOGS)/check_floorplan_bad.log
	grep "FAIL macro_pins_off_cell_boundary" $(LOGS)/check_floorplan_bad.log
	grep "FAIL scan_chain_0" $(LOGS)/check_floorplan_bad.log

# POWER FEED POINTS
# Sign-off feeds the grid where the chip's TopMetal2 straps cross the block's TopMetal1 straps.
.PHONY: power-sources
power-sources: $(BUILD)/2_floorplan.odb $(LIB_DIR)/power_sources.tcl flow/$(BLOCK)/route.tcl
	FEED_DB=$< $(OPENROAD) $(LIB_DIR)/power_sources.tcl
