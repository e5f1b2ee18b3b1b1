include flow/flow.mk

# OWN CHECKS
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STRUCTURE_LIBS := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach master,2P_256x32 1P_512x64 1P_256x32,$(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_$(master)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: check-reset-structure issue-table ci signoff-function

check-reset-structure: $(BUILD)/1_synth.v scripts/check_reset_structure.py
	python3 scripts/check_reset_structure.py --netlist $< --liberty $(STRUCTURE_LIBS)

issue-table:
	python3 tools/gen_issue_table.py

cases:
	python3 model/gen_cases.py

signoff-function:
	signoff run signoff/avm_bank.toml --only lock,design,bench,coverage,mutants -j 8

ci:
	scripts/ci.sh

# SCAN CHECKS
.PHONY: check-scan-stage-bad check-scan-shift check-scan-shift-bad check-four-state check-four-state-bad

SCAN_BAD_CASES := divided_clock stray_flop
check-scan-stage-bad: $(BUILD)/3_1_global_place.odb $(LIB_DIR)/scan.tcl $(foreach case,$(SCAN_BAD_CASES),tests/cases/scan/$(case).tcl)
	mkdir -p $(LOGS)
	for case in $(SCAN_BAD_CASES); do \
	    mkdir -p $(BUILD)/bad_$$case; \
	    SOURCE_DB=$< BAD_DB=$(BUILD)/bad_$$case/3_1_global_place.odb $(OPENROAD) tests/cases/scan/$$case.tcl > $(LOGS)/bad_$$case.log 2>&1 || exit 1; \
	    if BUILD=$(BUILD)/bad_$$case $(OPENROAD) $(LIB_DIR)/scan.tcl > $(LOGS)/scan_bad_$$case.log 2>&1; then \
	        echo "scan stage passed $$case"; exit 1; fi; \
	done
	grep "passes through" $(LOGS)/scan_bad_divided_clock.log
	grep "SCD is open" $(LOGS)/scan_bad_stray_flop.log

SHIFT_DB ?= $(BUILD)/3_place.odb
check-scan-shift: $(SHIFT_DB) $(BUILD)/reports/scan_chains.txt scripts/scan_shift.py scripts/scan_shift.tcl tb/scan/scan_shift_tb.sv tb/scan/sg13g2_slgcp_1.v
	mkdir -p $(LOGS)
	python3 scripts/scan_shift.py --build $(BUILD) --db $(SHIFT_DB) 2>&1 | tee $(LOGS)/check_scan_shift.log

# The shift check must fail on a netlist with chain 3 cut halfway.
check-scan-shift-bad: check-scan-shift tests/cases/scan/cut_chain.py
	python3 tests/cases/scan/cut_chain.py $(BUILD)/scan_shift/avm_bank.v $(BUILD)/bad_cut_chain.v
	if python3 scripts/scan_shift.py --build $(BUILD) --netlist $(BUILD)/bad_cut_chain.v --work $(BUILD)/scan_shift_bad \
	        > $(LOGS)/check_scan_shift_bad.log 2>&1; then \
	    echo "scan shift passed a cut chain"; exit 1; fi
	grep "chain 3 length [0-9]* FAIL" $(LOGS)/check_scan_shift_bad.log

check-four-state: $(BUILD)/1_synth.v scripts/four_state.py tb/four_state/four_state_tb.sv
	mkdir -p $(LOGS)
	python3 scripts/four_state.py --build $(BUILD) 2>&1 | tee $(LOGS)/check_four_state.log

# The four-state check must fail on a netlist whose inj_valid flop has lost its reset.
check-four-state-bad: $(BUILD)/1_synth.v scripts/four_state.py tb/four_state/four_state_tb.sv tests/cases/four_state/hold_inj_valid.py
	mkdir -p $(LOGS)
	python3 tests/cases/four_state/hold_inj_valid.py $< $(BUILD)/bad_hold_inj_valid.v
	if python3 scripts/four_state.py --build $(BUILD) --netlist $(BUILD)/bad_hold_inj_valid.v --work $(BUILD)/four_state_bad \
	        > $(LOGS)/check_four_state_bad.log 2>&1; then \
	    echo "four-state check passed a netlist whose inj_valid flop holds X"; exit 1; fi
	grep "inj_valid *FAIL" $(LOGS)/check_four_state_bad.log

# CLOCK TREE CHECKS
.PHONY: check-clock-tree check-clock-tree-bad

# CLOCK_DB picks the database: the tree stage's by default, the final one in make signoff.
CLOCK_DB ?= $(BUILD)/4_cts.odb
check-clock-tree: $(CLOCK_DB) scripts/check_clock_tree.tcl
	mkdir -p $(LOGS)
	CHECK_DB=$(CLOCK_DB) $(OPENROAD) scripts/check_clock_tree.tcl 2>&1 | tee $(LOGS)/check_clock_tree.log

# The clock-tree check must fail on a tree with delay cells on one leaf net, and on a clock port
# that drives its tree without the buffer at its pin.
BAD_TREE_DB := $(BUILD)/bad_delay_leaf.odb
check-clock-tree-bad: $(BUILD)/4_cts.odb scripts/check_clock_tree.tcl tests/cases/clock_tree/delay_leaf.tcl tests/cases/clock_tree/port_wire.tcl
	mkdir -p $(LOGS)
	SOURCE_DB=$< BAD_DB=$(BAD_TREE_DB) $(OPENROAD) tests/cases/clock_tree/delay_leaf.tcl > $(LOGS)/bad_delay_leaf.log 2>&1
	if CHECK_DB=$(BAD_TREE_DB) $(OPENROAD) scripts/check_clock_tree.tcl > $(LOGS)/check_clock_tree_bad.log 2>&1; then \
	    echo "check_clock_tree passed a delayed leaf"; exit 1; fi
	grep "FAIL clk/skew" $(LOGS)/check_clock_tree_bad.log
	SOURCE_DB=$< BAD_DB=$(BUILD)/bad_port_wire.odb $(OPENROAD) tests/cases/clock_tree/port_wire.tcl > $(LOGS)/bad_port_wire.log 2>&1
	if CHECK_DB=$(BUILD)/bad_port_wire.odb $(OPENROAD) scripts/check_clock_tree.tcl > $(LOGS)/check_clock_tree_bad_port.log 2>&1; then \
	    echo "check_clock_tree passed a clock port without its pin buffer"; exit 1; fi
	grep "FAIL pclk/pin_buffer" $(LOGS)/check_clock_tree_bad_port.log

# FROZEN CLOCK TREE
# The revision may resize clock buffers but adds, removes or moves none, and every clock net
# keeps its driver and sinks (specification, ECO).
.PHONY: check-frozen-tree check-frozen-tree-bad
check-frozen-tree: $(BUILD)/6_final.odb $(ECO_BUILD)/6_final.odb scripts/check_frozen_tree.tcl
	mkdir -p $(LOGS)
	START_DB=$(BUILD)/6_final.odb CHECK_DB=$(ECO_BUILD)/6_final.odb $(OPENROAD) scripts/check_frozen_tree.tcl 2>&1 \
	    | tee $(LOGS)/check_frozen_tree.log

# The check must fail on a tree with a moved leaf buffer.
check-frozen-tree-bad: $(BUILD)/6_final.odb scripts/check_frozen_tree.tcl tests/cases/clock_tree/moved_leaf.tcl
	mkdir -p $(LOGS)
	SOURCE_DB=$< BAD_DB=$(BUILD)/bad_moved_leaf.odb $(OPENROAD) tests/cases/clock_tree/moved_leaf.tcl > $(LOGS)/bad_moved_leaf.log 2>&1
	if START_DB=$< CHECK_DB=$(BUILD)/bad_moved_leaf.odb $(OPENROAD) scripts/check_frozen_tree.tcl > $(LOGS)/check_frozen_tree_bad.log 2>&1; then \
	    echo "check_frozen_tree passed a moved leaf buffer"; exit 1; fi
	grep "FAIL clock cell clkbuf_leaf_.* moved" $(LOGS)/check_frozen_tree_bad.log
	grep "^resized clkbuf_leaf_" $(LOGS)/check_frozen_tree_bad.log

# OPEN NETS
# Fails on a net of the final database that its extraction shows open. Seen to fail on run R26's
# final database (clk_trunk_4_net) and to pass on R24's.
.PHONY: check-opens
check-opens: $(BUILD)/6_final.odb scripts/check_opens.tcl $(LIB_DIR)/opens.tcl
	mkdir -p $(LOGS)
	CHECK_DB=$< CHECK_SPEF=$(BUILD)/6_final $(OPENROAD) scripts/check_opens.tcl 2>&1 | tee $(LOGS)/check_opens.log

# THE KIT'S DENSITY DECK OUTSIDE SIGN-OFF (scripts/kit_deck.sh), on each revision's final GDS.
# Sign-off's configuration leaves the deck out. The check judges the block's part: every windowed
# rule and every maximum must pass, while the global minima over the die and the TopMetal2 rules
# are listed with the block's coverage as the chip's. About 7 minutes a revision.
# kit-deck-cases runs it on one kit cell, where it must fail (no metal above Metal1).
KIT_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
.PHONY: density kit-deck-cases fill-timing
density: $(BUILD)/6_final.gds $(ECO_BUILD)/6_final.gds scripts/kit_deck.sh
	failed=0; \
	for b in $(BUILD) $(ECO_BUILD); do \
	    mkdir -p $$b/logs; \
	    bash scripts/kit_deck.sh $@ $$b/6_final.gds $(BLOCK) $$b/$@ 2 2>&1 | tee $$b/logs/$@.log; \
	    [ $${PIPESTATUS[0]} = 0 ] || failed=1; \
	done; exit $$failed

kit-deck-cases: scripts/kit_deck.sh
	rc=0; bash scripts/kit_deck.sh density $(KIT_CELL_GDS) sg13g2_inv_1 build/kit_deck_cases/density 1 || rc=$$?; \
	if [ $$rc = 1 ]; then echo "kit-deck-cases: density failed on the kit cell, as it must"; \
	else echo "kit-deck-cases: FAIL, density gave exit $$rc on the kit cell (expected 1)"; exit 1; fi

# FILL AND TIMING
# Sign-off extracts the database, which holds no fill. fill-timing extracts FILL_BUILD's final
# database with the metal fill of FILL_GDS added as grounded metal, and times it against the same
# extraction without fill. The revision is timed at its own period. Writes FILL_BUILD/fill_timing/.
FILL_BUILD ?= $(BUILD)
FILL_GDS ?= $(FILL_BUILD)/6_final.gds
fill-timing: scripts/fill_parasitics.py
	mkdir -p $(FILL_BUILD)/logs
	$(if $(filter $(ECO_BUILD),$(FILL_BUILD)),CLK_PERIOD=$(ECO_PERIOD)) python3 scripts/fill_parasitics.py \
	    --build $(FILL_BUILD) --gds $(FILL_GDS) --threads $(THREADS) 2>&1 | tee $(FILL_BUILD)/logs/fill_timing.log

# ECO ROUND EQUIVALENCE
# Every routed repair round, and the finish that adds fill, must leave the logic as it found it.
# Each database of the chain is proved equivalent to the one before it, through the base's
# rounds and then from the base's final database through the revision's
# (scripts/check_eco_rounds.py). The databases are not prerequisites, so that the check never
# starts a flow stage. A missing one fails the check. ECO_ROUNDS_REVISION=0 leaves out the
# revision's chain.
.PHONY: check-eco-rounds check-eco-rounds-bad
BASE_ROUNDS := 5_route 5_2_eco 5_3_eco 5_4_opens 5_5_eco 5_6_opens 5_7_detour 6_final
REVISION_ROUNDS := 5_2_eco 5_4_opens 5_5_eco 5_6_opens 5_7_eco 5_8_opens 5_9_detour 6_final
ECO_ROUNDS_REVISION ?= 1
ROUND_CHECK := python3 scripts/check_eco_rounds.py --block $(BLOCK) --threads 2

check-eco-rounds: scripts/check_eco_rounds.py scripts/check_eco_rounds.tcl
	mkdir -p $(LOGS)
	failed=0; \
	$(ROUND_CHECK) --work $(BUILD)/eco_rounds $(BASE_ROUNDS:%=$(BUILD)/%.odb) 2>&1 \
	    | tee $(LOGS)/check_eco_rounds.log || failed=1; \
	if [ "$(ECO_ROUNDS_REVISION)" = 1 ]; then \
	    mkdir -p $(ECO_BUILD)/logs; \
	    $(ROUND_CHECK) --work $(ECO_BUILD)/eco_rounds $(BUILD)/6_final.odb $(REVISION_ROUNDS:%=$(ECO_BUILD)/%.odb) 2>&1 \
	        | tee $(ECO_BUILD)/logs/check_eco_rounds.log || failed=1; \
	fi; \
	exit $$failed

# The check must fail on a copy of the base's last round with one AND turned into an OR.
BAD_ROUND_DB := $(BUILD)/bad_or_for_and.odb
check-eco-rounds-bad: scripts/check_eco_rounds.py scripts/check_eco_rounds.tcl tests/cases/eco_rounds/or_for_and.tcl
	mkdir -p $(LOGS)
	SOURCE_DB=$(BUILD)/5_6_opens.odb BAD_DB=$(BAD_ROUND_DB) $(OPENROAD) tests/cases/eco_rounds/or_for_and.tcl \
	    > $(LOGS)/bad_or_for_and.log 2>&1
	if $(ROUND_CHECK) --work $(BUILD)/eco_rounds_bad $(BUILD)/5_6_opens.odb $(BAD_ROUND_DB) \
	        > $(LOGS)/check_eco_rounds_bad.log 2>&1; then \
	    echo "check_eco_rounds passed an OR in place of an AND"; exit 1; fi
	cat $(LOGS)/check_eco_rounds_bad.log
	grep -E "^FAIL $(BLOCK)/5_6_opens -> $(BLOCK)/bad_or_for_and: [0-9]+ of [0-9]+ compare points proved" \
	    $(LOGS)/check_eco_rounds_bad.log
	grep -E "is [01] before and [01] after" $(LOGS)/check_eco_rounds_bad.log

# SIGN-OFF
# Rebuilds every result from the checkout, then runs the sign-off command and the own checks,
# writes the hand-off views of both revisions, and runs the kit's density deck on both GDS files.
# Each step runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures;
# SIGNOFF_REVISION_ARGS=--record renews the revision's figures alone.
# SIGNOFF_REVISION=0 leaves out the 125 MHz revision, which signoff-revision then runs alone.
.PHONY: signoff signoff-revision
SIGNOFF_OWN_CHECKS := check-reset-structure check-floorplan check-scan-shift check-four-state check-clock-tree check-opens
SIGNOFF_REVISION ?= 1

signoff: $(BUILD)/6_final.gds
	mkdir -p $(LOGS)
	$(MAKE) --no-print-directory power-sources
	git diff --exit-code --stat signoff/avm_bank.power.toml
	failed=0; \
	signoff run signoff/avm_bank.toml -j 8 --out build/signoff/avm_bank $(SIGNOFF_ARGS) 2>&1 | tee $(LOGS)/signoff.log || failed=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check CHECK_DB=$(BUILD)/6_final.odb SHIFT_DB=$(BUILD)/6_final.odb \
	        CLOCK_DB=$(BUILD)/6_final.odb || failed=1; \
	done; \
	if [ "$(SIGNOFF_REVISION)" = 1 ]; then \
	    $(MAKE) --no-print-directory signoff-revision || failed=1; \
	    $(MAKE) --no-print-directory handoff || failed=1; \
	    $(MAKE) --no-print-directory density || failed=1; \
	fi; \
	exit $$failed

# The revision's own checks: its clock tree against the base's (frozen but for buffer sizes), the
# tree's insertion, skew and port spread, open nets, and each routed round of both revisions proved
# equivalent to the one before it.
SIGNOFF_REVISION_CHECKS := check-frozen-tree check-clock-tree-revision check-opens-revision check-eco-rounds
signoff-revision: $(ECO_BUILD)/6_final.gds
	mkdir -p $(LOGS)
	failed=0; \
	signoff run signoff/avm_bank_eco.toml -j 8 --out build/signoff/avm_bank_eco $(SIGNOFF_ARGS) $(SIGNOFF_REVISION_ARGS) 2>&1 \
	    | tee $(LOGS)/signoff_revision.log || failed=1; \
	for check in $(SIGNOFF_REVISION_CHECKS); do $(MAKE) --no-print-directory $$check || failed=1; done; \
	exit $$failed

.PHONY: check-clock-tree-revision check-opens-revision
check-clock-tree-revision: $(ECO_BUILD)/6_final.odb scripts/check_clock_tree.tcl
	mkdir -p $(ECO_BUILD)/logs
	BUILD=$(ECO_BUILD) CHECK_DB=$< $(OPENROAD) scripts/check_clock_tree.tcl 2>&1 \
	    | tee $(ECO_BUILD)/logs/check_clock_tree.log

check-opens-revision: $(ECO_BUILD)/6_final.odb scripts/check_opens.tcl $(LIB_DIR)/opens.tcl
	mkdir -p $(ECO_BUILD)/logs
	BUILD=$(ECO_BUILD) CHECK_DB=$< CHECK_SPEF=$(ECO_BUILD)/6_final $(OPENROAD) scripts/check_opens.tcl 2>&1 \
	    | tee $(ECO_BUILD)/logs/check_opens.log

# HAND-OFF VIEWS
# Every view of both revisions comes from its final database: GDS, abstract LEF with the pins'
# antenna data, Liberty at the three corners, the netlist with and without fill, SPEF at the
# three corners, the SDC of each mode with its variables resolved, and the pin order. Each
# Liberty view is written in a session with its corner alone and then checked against the
# block's own timing of a few port paths and of the earliest arrival at every output. Each SDC
# is read back and must time the block as its source did. The revision is handed off at its own
# period.
.PHONY: handoff pin-order
PIN_ORDER := doc/$(BLOCK)_pins.csv
HANDOFF_CORNER_NAMES := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

# HANDOFF_STEP: folder, log, command. A failed step shows the end of its log.
HANDOFF_STEP = if ! $(3) > $(1)/logs/$(2).log 2>&1; then tail -n 30 $(1)/logs/$(2).log; exit 1; fi

# HANDOFF_VIEWS: final database folder, settings of its sessions.
define HANDOFF_VIEWS
	mkdir -p $(1)/handoff/check $(1)/logs
	cp $(1)/6_final.gds $(1)/handoff/$(BLOCK).gds
	$(call HANDOFF_STEP,$(1),handoff_abstract,env BUILD=$(1) $(2) $(OPENROAD) $(LIB_DIR)/handoff_abstract.tcl)
	$(call HANDOFF_STEP,$(1),handoff_antenna,openroad -python -no_init -exit $(LIB_DIR)/abstract_antenna.py \
	    --db $(1)/6_final.odb --lef $(1)/handoff/check/$(BLOCK)_abstract.lef \
	    --ratios $(1)/handoff/check/antenna_ratios.txt --output $(1)/handoff/$(BLOCK).lef \
	    --report $(1)/handoff/$(BLOCK)_antenna.txt)
	for pair in $(HANDOFF_CORNER_NAMES); do \
	    corner=$${pair%%:*}; name=$${pair#*:}; \
	    $(call HANDOFF_STEP,$(1),handoff_timing_$$corner,env BUILD=$(1) $(2) HANDOFF_CORNERS=$$corner $(OPENROAD) $(LIB_DIR)/handoff_timing.tcl); \
	    $(call HANDOFF_STEP,$(1),handoff_check_$$corner,env BUILD=$(1) $(2) HANDOFF_CORNERS=$$corner $(OPENROAD) $(LIB_DIR)/handoff_check.tcl); \
	    spef=$(1)/6_final.$$corner.spef; [ $$corner = typ ] && spef=$(1)/6_final.spef; \
	    cp $$spef $(1)/handoff/$(BLOCK)_$$name.spef; \
	done
	for mode in func shift; do \
	    $(call HANDOFF_STEP,$(1),handoff_sdc_$$mode,env BUILD=$(1) $(2) HANDOFF_CORNERS="slow typ fast" HANDOFF_MODE=$$mode $(OPENROAD) $(LIB_DIR)/handoff_sdc.tcl); \
	    $(call HANDOFF_STEP,$(1),handoff_sdc_$${mode}_reread,env BUILD=$(1) $(2) HANDOFF_CORNERS="slow typ fast" HANDOFF_MODE=$$mode HANDOFF_REREAD=1 $(OPENROAD) $(LIB_DIR)/handoff_sdc.tcl); \
	done
	$(call HANDOFF_STEP,$(1),handoff_pins,env BUILD=$(1) PIN_ORDER_OUTPUT=$(1)/handoff/$(BLOCK)_pins.csv $(OPENROAD) $(LIB_DIR)/pin_order.tcl)
	cmp $(PIN_ORDER) $(1)/handoff/$(BLOCK)_pins.csv
endef

.PHONY: handoff-base handoff-revision
handoff: handoff-base handoff-revision

handoff-base: $(BUILD)/6_final.gds
	$(call HANDOFF_VIEWS,$(BUILD),)

handoff-revision: $(ECO_BUILD)/6_final.gds
	$(call HANDOFF_VIEWS,$(ECO_BUILD),CLK_PERIOD=$(ECO_PERIOD))

# The view check must fail on a view whose early clock-to-output arcs of one pin are 10 ps late.
.PHONY: check-handoff-views-bad
BAD_VIEW_DIR := $(BUILD)/bad_late_early_arc
BAD_VIEW := $(BLOCK)_slow_1p08V_125C.lib
check-handoff-views-bad: $(BUILD)/handoff/$(BAD_VIEW) $(LIB_DIR)/handoff_check.tcl tests/cases/handoff/late_early_arc.py
	mkdir -p $(BAD_VIEW_DIR) $(LOGS)
	python3 tests/cases/handoff/late_early_arc.py $< $(BAD_VIEW_DIR)/$(BAD_VIEW)
	if env BUILD=$(BUILD) HANDOFF_CORNERS=slow HANDOFF_VIEW_DIR=$(BAD_VIEW_DIR) $(OPENROAD) $(LIB_DIR)/handoff_check.tcl \
	        > $(LOGS)/handoff_check_bad.log 2>&1; then \
	    echo "handoff_check passed a late early arc"; exit 1; fi
	grep "FAIL apb_prdata\[7\] pclk .* early" $(LOGS)/handoff_check_bad.log

# Writes the committed pin order from the base's final database.
pin-order: $(BUILD)/6_final.odb
	env BUILD=$(BUILD) PIN_ORDER_OUTPUT=$(PIN_ORDER) $(OPENROAD) $(LIB_DIR)/pin_order.tcl
