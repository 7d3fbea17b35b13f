# Truss-POS: model, testbench, both levels' flows and sign-off

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(PROJECT_ROOT)/build
PYTHON ?= python3
SIGNOFF ?= signoff

.DEFAULT_GOAL := all

include flow/score_tile/score_tile.mk
include flow/truss_pos/truss_pos.mk
include scripts/checks.mk
include scripts/ci_top.mk
include eco/mend.mk
-include eco/eco.mk
-include eco/metal.mk
-include eco/lp.mk
-include flow/eco/eco_layout.mk
-include flow/handoff.mk
include flow/score_tile_120/score_tile_120.mk
include flow/truss_pos_120/truss_pos_120.mk
-include flow/truss_pos_120_metal/truss_pos_120_metal.mk
-include flow/score_tile_120_lp/score_tile_120_lp.mk
-include flow/truss_pos_120_lp/truss_pos_120_lp.mk
include flow/mend/mend.mk
include scripts/digests.mk
include scripts/power.mk
include scripts/kit_decks.mk
include scripts/clock_gates.mk
include scripts/read_pins.mk
-include eco/metal_bench.mk
-include eco/mend_bench.mk

SHELL := /bin/bash

.PHONY: all ci model cases bench bench-eco bench-tile mutants early tile-ci check-floorplan signoff signoff-tile signoff-top summary \
	signoff-frozen signoff-eco signoff-top-eco signoff-idle-eco eco-checks eco-own-checks release

all: truss_pos-gds

# Reference model and generated cases
model:
	$(PYTHON) tests/test_model.py

cases:
	$(PYTHON) model/make_cases.py

# $(call BENCH_RUNS,LEVELS) runs the bench checks of the levels side by side, each with
# its own log, prints the logs in order and fails if any run fails.
BENCH_RUNS = mkdir -p $(BUILD_DIR)/signoff_bench && pids="" && \
	for level in $(1); do \
	    $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out $(BUILD_DIR)/signoff_bench/$$level \
	        > $(BUILD_DIR)/signoff_bench/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(1); do cat $(BUILD_DIR)/signoff_bench/$$level.log; done; \
	exit $$status

# Testbench on the RTL at both levels
bench:
	@$(call BENCH_RUNS,score_tile truss_pos)

# Testbench on the mended copies: both ECO levels and the grade's metal revision
bench-eco: eco-src metal-src eco-mend-src metal-mend-src
	@$(call BENCH_RUNS,score_tile_eco truss_pos_eco truss_pos_120_metal)

# The tile's own testbench at both revisions, every run of the [[extra_bench]] in each
# configuration, in the simulator on RTL. Sign-off's bench check runs the main bench alone,
# so CI runs this one here, after checking that the committed cases equal a fresh run of
# their generator. A copy with best_slot held at 0 must fail the bench.
TILE_BENCH_BUILD := $(BUILD_DIR)/bench_tile
TILE_BENCH_TIMEOUT ?= 60
# $(call TILE_BENCH_PREPARE,CONFIG,WORK FOLDER,RTL FOLDER) writes files.f, runs.txt and top.txt.
TILE_BENCH_PREPARE = $(PYTHON) scripts/tile_bench_files.py --config $(1) --out $(2) --rtl-dir "$(3)"
# $(call TILE_BENCH_RUN,CONFIG,WORK FOLDER,RTL FOLDER)
TILE_BENCH_RUN = rm -rf $(2) && mkdir -p $(2) && $(call TILE_BENCH_PREPARE,$(1),$(2),$(3)) && \
	status=0; count=0; top=$$(cat $(2)/top.txt); \
	while read -r run; do \
	    count=$$((count + 1)); log=$(2)/run$$count.log; \
	    if timeout $(TILE_BENCH_TIMEOUT) $(call simulate,$(2)/files.f,$$top,$$run) < /dev/null > $$log 2>&1 \
	        && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	        echo "pass $$run"; \
	    else \
	        echo "FAIL $$run (log $$log)"; grep -m 3 "^ERROR" $$log; status=1; \
	    fi; \
	done < $(2)/runs.txt; \
	if [ $$count -eq 0 ]; then echo "no runs in $(1)"; exit 1; fi; exit $$status
TILE_BENCH_BAD := $(TILE_BENCH_BUILD)/stuck_slot

bench-tile: eco-src eco-mend-src
	rm -rf $(TILE_BENCH_BUILD)/cases
	$(PYTHON) model/make_tile_cases.py --output $(TILE_BENCH_BUILD)/cases > /dev/null
	diff -r tests/cases/tile $(TILE_BENCH_BUILD)/cases
	@$(call TILE_BENCH_RUN,signoff/score_tile.toml,$(TILE_BENCH_BUILD)/frozen,)
	@$(call TILE_BENCH_RUN,signoff/score_tile_eco.toml,$(TILE_BENCH_BUILD)/eco,)
	rm -rf $(TILE_BENCH_BAD) && mkdir -p $(TILE_BENCH_BAD)/rtl
	cp rtl/*.sv $(TILE_BENCH_BAD)/rtl/
	sed -i 's/best_slot <= report_slot;/best_slot <= 1'"'"'b0;/' $(TILE_BENCH_BAD)/rtl/tile_lane.sv
	! cmp -s rtl/tile_lane.sv $(TILE_BENCH_BAD)/rtl/tile_lane.sv
	@$(call must_fail,$(call TILE_BENCH_RUN,signoff/score_tile.toml,$(TILE_BENCH_BAD)/work,$(TILE_BENCH_BAD)/rtl),result slot 0)

mutants:
	$(SIGNOFF) run signoff/truss_pos.toml --only mutants,coverage --out $(BUILD_DIR)/signoff_mutants

# The tile through global placement, its equivalence with the RTL, and the
# placed layout against the floorplan and scan targets
TILE_GP_ODB := $(score_tile_RESULTS)/3_3_place_gp.odb
TILE_GP_DEF := $(score_tile_RESULTS)/3_3_place_gp.odb.def

tile-ci: score_tile-floorplan-scripts $(score_tile_RESULTS)/1_2_yosys.v
	$(score_tile_FLOW) $(TILE_GP_ODB)
	$(MAKE) $(TILE_GP_DEF)
	$(MAKE) score_tile-equiv

# The top's synthesis needs the tile's views. Where no routed views exist yet (a
# clean checkout), first views are written from the globally placed tile.
tile-ci-views: tile-ci
	test -f $(SCORE_TILE_VIEW_DIR)/score_tile_slow.lib || $(MAKE) score_tile-abstract \
	    TILE_VIEW_STAGE=3_3_place_gp TILE_VIEW_SDC=$(score_tile_RESULTS)/2_floorplan.sdc

TILE_CHECK = $(PYTHON) scripts/check_floorplan.py --level score_tile \
	--config flow/score_tile/config.mk --floorplan flow/score_tile/floorplan.mk

# The check must also be seen to fail: a copy with the lower SRAM unmirrored.
check-floorplan:
	$(TILE_CHECK) --def $(TILE_GP_DEF)
	sed -E 's/(u_bank.u_sram_word0.u_macro \S+ \+ FIXED \( [0-9]+ [0-9]+ \)) FS/\1 N/' \
	    $(TILE_GP_DEF) > $(score_tile_BUILD)/unmirrored.def
	! $(TILE_CHECK) --def $(score_tile_BUILD)/unmirrored.def

# Constraints and taps before routing, on each level
early:
	$(SIGNOFF) run signoff/score_tile.toml --early $(TILE_GP_DEF) --out $(BUILD_DIR)/signoff_early/score_tile
	$(SIGNOFF) run signoff/truss_pos.toml --early $(truss_pos_NETLIST) --out $(BUILD_DIR)/signoff_early/truss_pos

# The 120 MHz grade's cheap steps: its tile through global placement with the floorplan
# check, the synthesis and equivalence of both levels and of the mended top, the mend's delta
# on the base netlists of the grade and the low-power revision with its companion, and early
# sign-off at both levels
early-120: tile-120-ci-views truss_pos_120_mend-synth
	$(SIGNOFF) run signoff/score_tile_120.toml --early $(TILE_120_GP_DEF) --out $(BUILD_DIR)/signoff_early/score_tile_120
	$(SIGNOFF) run signoff/truss_pos_120.toml --early $(truss_pos_120_mend_NETLIST) --out $(BUILD_DIR)/signoff_early/truss_pos_120

CI_120_STEPS := tile-120-ci check-floorplan-120 tile-120-ci-views truss_pos_120-synth truss_pos_120-equiv \
	truss_pos_120_mend-synth truss_pos_120_mend-equiv check-top-floorplan-120 check-top-spares-120 early-120

# The metal revision's cheap steps: its RTL copy's synthesis and equivalence, and the
# saturation run with its companion. The delta's equivalence needs the routed tile's views,
# whose netlist names it is written on, so it runs with the layout, not here.
CI_METAL_STEPS := truss_pos_120_metal-synth truss_pos_120_metal-equiv truss_pos_120_metal-equiv-fails \
	check-metal-saturation check-metal-saturation-fails

# The low-power revision's cheap steps: its tile through global placement with the floorplan
# and read-pin checks, both levels' synthesis and equivalence, early sign-off of the top, and
# the saturation run on its RTL
.PHONY: early-120-lp
early-120-lp: tile-120-lp-ci-views truss_pos_120_lp_mend-synth
	$(SIGNOFF) run signoff/truss_pos_120_lp.toml --early $(truss_pos_120_lp_mend_NETLIST) --out $(BUILD_DIR)/signoff_early/truss_pos_120_lp

CI_LP_STEPS := tile-120-lp-ci check-floorplan-120-lp check-read-pins-fails tile-120-lp-ci-views \
	truss_pos_120_lp-synth truss_pos_120_lp-equiv truss_pos_120_lp_mend-synth truss_pos_120_lp_mend-equiv \
	mend-delta-equiv mend-delta-equiv-fails bench-mend-soft-reset bench-mend-fails \
	bench-release-skew bench-release-skew-fails early-120-lp check-lp-saturation

CI_STEPS := model bench bench-eco bench-tile check-gate-rule check-gate-rule-fails check-gate-window-fails mutants tile-ci check-floorplan tile-ci-views truss_pos-synth truss_pos-equiv truss_pos-equiv-fails top-ci check-top-floorplan check-utilization early $(CI_120_STEPS) $(CI_METAL_STEPS) $(CI_LP_STEPS)

# make stops at the first step that fails, so reaching the end means every step passed.
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Full sign-off of both levels, tile first
# Each sign-off target also depends on the patched source copies that its design, bench and
# cases name (eco-src, eco-mend-src and the like), idle runs included.
signoff-tile: score_tile-gds
	$(SIGNOFF) run signoff/score_tile.toml

signoff-top: signoff-tile truss_pos-gds
	$(SIGNOFF) run signoff/truss_pos.toml

# Idle power runs for the power ratio, after the whole runs
signoff-idle:
	$(SIGNOFF) run signoff/score_tile.toml --only power -D power_run=idle --out $(BUILD_DIR)/signoff/score_tile.idle
	$(SIGNOFF) run signoff/truss_pos.toml --only power -D power_run=idle --out $(BUILD_DIR)/signoff/truss_pos.idle

# The frozen design: both levels, the idle runs and the own checks
signoff-frozen: signoff-tile signoff-top signoff-idle own-checks own-checks-fail truss_pos-equiv truss_pos-equiv-fails

# The depth-correction ECO, on the frozen databases: both levels, the idle runs and the
# own checks on the changed layouts, whose inputs the variables below point to
signoff-top-eco: signoff-tile-eco truss_pos_eco-gds truss_pos_eco-except eco-mend-src
	$(SIGNOFF) run signoff/truss_pos_eco.toml

signoff-idle-eco: signoff-tile-eco-idle eco-mend-src
	$(SIGNOFF) run signoff/truss_pos_eco.toml --only power -D power_run=idle --out $(BUILD_DIR)/signoff/truss_pos_eco.idle

ECO_CHECK_VARS = CHECKS_BUILD=$(BUILD_DIR)/checks_eco CHECK_TILE_RESULTS=$(TILE_ECO_RESULTS) \
	CHECK_TOP_RESULTS=$(TOP_ECO_RESULTS) CHECK_TILE_SYNTH=$(score_tile_eco_NETLIST) \
	CHECK_TOP_SYNTH=$(truss_pos_eco_NETLIST) CHECK_TILE_VIEWS=$(SCORE_TILE_ECO_VIEW_DIR) \
	SIGNOFF_TILE_OUT=$(BUILD_DIR)/signoff/score_tile_eco SIGNOFF_TOP_OUT=$(BUILD_DIR)/signoff/truss_pos_eco \
	SIGNOFF_TILE_IDLE_OUT=$(BUILD_DIR)/signoff/score_tile_eco.idle \
	SIGNOFF_TOP_IDLE_OUT=$(BUILD_DIR)/signoff/truss_pos_eco.idle

eco-checks: signoff-top-eco signoff-idle-eco
	$(MAKE) eco-own-checks

# The four-state check takes the mended copy's file list, which holds the ECO's new modules.
eco-own-checks: eco-mend-src
	mkdir -p $(BUILD_DIR)/checks_eco/four_state
	$(call FOUR_STATE_RUN,$(BUILD_DIR)/checks_eco/four_state,--design designs/truss_pos_eco.json)
	$(MAKE) check-four-state-netlist check-power-ratio check-em check-utilization check-flat-timing $(ECO_CHECK_VARS)
	$(MAKE) score_tile_eco-scan score_tile_eco-scan-fails score_tile_eco-patch-check \
	    truss_pos_eco-scan truss_pos_eco-scan-fails truss_pos_eco-clocks
	$(MAKE) check-gate-rule-eco truss_pos_eco-equiv truss_pos_eco-equiv-fails

signoff-eco: signoff-tile-eco signoff-top-eco signoff-idle-eco eco-checks

# A release of the grade renews its recorded figures with SIGNOFF_RECORD=--record.
SIGNOFF_RECORD ?=

# The 120 MHz grade: both levels laid out anew and the receiver mend on the top's spares, the
# idle runs and the own checks on the grade's layouts, whose inputs the variables below point to
GRADE_CHECK_VARS = CHECKS_BUILD=$(BUILD_DIR)/checks_120 CHECK_TILE_RESULTS=$(score_tile_120_RESULTS) \
	CHECK_TOP_RESULTS=$(truss_pos_120_mend_MEND_RESULTS) CHECK_TILE_SYNTH=$(score_tile_120_NETLIST) \
	CHECK_TOP_SYNTH=$(truss_pos_120_mend_NETLIST) CHECK_TILE_VIEWS=$(SCORE_TILE_120_VIEW_DIR) \
	CHECK_SRAM_LIBERTY=$(SCORE_TILE_120_LIBERTY) FLAT_FUNC_SDC="$(TRUSS_POS_120_SDC_FILES)" \
	SIGNOFF_TILE_OUT=$(BUILD_DIR)/signoff/score_tile_120 SIGNOFF_TOP_OUT=$(BUILD_DIR)/signoff/truss_pos_120 \
	SIGNOFF_TILE_IDLE_OUT=$(BUILD_DIR)/signoff/score_tile_120.idle \
	SIGNOFF_TOP_IDLE_OUT=$(BUILD_DIR)/signoff/truss_pos_120.idle

.PHONY: early-120 signoff-tile-120 signoff-top-120 signoff-idle-120 grade-own-checks grade-own-checks-fail signoff-120 \
	grade-four-state-fails \
	release-120 release-released

signoff-tile-120: score_tile_120-gds eco-src eco-mend-src
	$(SIGNOFF) run signoff/score_tile_120.toml $(SIGNOFF_RECORD)

signoff-top-120: signoff-tile-120 truss_pos_120-gds truss_pos_120_mend-gds truss_pos_120_mend-synth eco-mend-src
	$(SIGNOFF) run signoff/truss_pos_120.toml $(SIGNOFF_RECORD)

signoff-idle-120: eco-src eco-mend-src
	$(SIGNOFF) run signoff/score_tile_120.toml --only power -D power_run=idle --out $(BUILD_DIR)/signoff/score_tile_120.idle
	$(SIGNOFF) run signoff/truss_pos_120.toml --only power -D power_run=idle --out $(BUILD_DIR)/signoff/truss_pos_120.idle

# The four-state check takes the grade's design file, whose sources are the mended copy.
grade-own-checks: eco-src eco-mend-src
	mkdir -p $(BUILD_DIR)/checks_120/four_state
	$(call FOUR_STATE_RUN,$(BUILD_DIR)/checks_120/four_state,--design designs/truss_pos_120.json)
	$(MAKE) check-four-state-netlist check-scan-shift check-scan-shift-tile check-power-ratio check-em \
	    check-utilization check-clocks check-flat-timing check-read-offset $(GRADE_CHECK_VARS)
	$(MAKE) check-gate-rule-120 score_tile_120-equiv truss_pos_120-equiv truss_pos_120_mend-equiv mend-delta-equiv-grade

# Four-state on the grade's design file, with stat_busy's reset taken out of the patched copy
GRADE_FOUR_STATE_BAD := $(BUILD_DIR)/checks_120/four_state_bad
grade-four-state-fails: eco-src eco-mend-src
	rm -rf $(GRADE_FOUR_STATE_BAD) && mkdir -p $(GRADE_FOUR_STATE_BAD)
	sed '/^ *stat_busy <= 1.b0;$$/d' $(ECO_RTL)/register_file.sv > $(GRADE_FOUR_STATE_BAD)/register_file.sv
	! cmp -s $(ECO_RTL)/register_file.sv $(GRADE_FOUR_STATE_BAD)/register_file.sv
	$(PYTHON) scripts/design_with_file.py --design designs/truss_pos_120.json \
	    --replace $(GRADE_FOUR_STATE_BAD)/register_file.sv --out $(GRADE_FOUR_STATE_BAD)/design.json
	@$(call must_fail,$(call FOUR_STATE_RUN,$(GRADE_FOUR_STATE_BAD),--design $(GRADE_FOUR_STATE_BAD)/design.json),unknown: stat_busy)

# Each companion on the grade's own inputs, where it takes them from the variables above
grade-own-checks-fail: grade-four-state-fails
	$(MAKE) check-scan-shift-fails check-scan-spare-fails check-power-ratio-fails check-em-fails check-em-shape-fails \
	    check-utilization-fails check-clocks-fails check-flat-timing-fails check-read-offset-fails \
	    check-read-offset-late-fails check-tm2-space-fails $(GRADE_CHECK_VARS)
	$(MAKE) score_tile_120-equiv-fails truss_pos_120-equiv-fails truss_pos_120_mend-equiv-fails mend-delta-equiv-fails

signoff-120: signoff-top-120 signoff-idle-120
	$(MAKE) grade-own-checks
	$(MAKE) grade-own-checks-fail

# The metal revision of the grade's top, with the receiver mend, on the grade's routed top with spares: its layout,
# sign-off with the base's digests, the idle run and the own checks, whose inputs the
# variables below point to. The tiles are the grade's.
METAL_CHECK_VARS = CHECKS_BUILD=$(BUILD_DIR)/checks_120_metal CHECK_TILE_RESULTS=$(score_tile_120_RESULTS) \
	CHECK_TOP_RESULTS=$(METAL_RESULTS) CHECK_TILE_SYNTH=$(score_tile_120_NETLIST) \
	CHECK_TOP_SYNTH=$(truss_pos_120_metal_NETLIST) CHECK_TILE_VIEWS=$(SCORE_TILE_120_VIEW_DIR) \
	CHECK_SRAM_LIBERTY=$(SCORE_TILE_120_LIBERTY) FLAT_FUNC_SDC="$(TRUSS_POS_120_SDC_FILES)" \
	SIGNOFF_TILE_OUT=$(BUILD_DIR)/signoff/score_tile_120 SIGNOFF_TOP_OUT=$(BUILD_DIR)/signoff/truss_pos_120_metal \
	SIGNOFF_TILE_IDLE_OUT=$(BUILD_DIR)/signoff/score_tile_120.idle \
	SIGNOFF_TOP_IDLE_OUT=$(BUILD_DIR)/signoff/truss_pos_120_metal.idle

.PHONY: signoff-top-120-metal signoff-idle-120-metal metal-own-checks metal-own-checks-fail metal-four-state-fails \
	signoff-120-metal release-120-metal

signoff-top-120-metal: truss_pos_120_metal-gds truss_pos_120_metal-synth metal-src metal-mend-src
	$(MAKE) digests-120 mask-list-120
	$(SIGNOFF) run signoff/truss_pos_120_metal.toml $(SIGNOFF_RECORD)

signoff-idle-120-metal: metal-mend-src
	$(SIGNOFF) run signoff/truss_pos_120_metal.toml --only power -D power_run=idle \
	    --out $(BUILD_DIR)/signoff/truss_pos_120_metal.idle

metal-own-checks: metal-src metal-mend-src
	mkdir -p $(BUILD_DIR)/checks_120_metal/four_state
	$(call FOUR_STATE_RUN,$(BUILD_DIR)/checks_120_metal/four_state,--design designs/truss_pos_120_metal.json)
	$(MAKE) check-four-state-netlist check-scan-shift check-power-ratio check-em check-utilization check-clocks \
	    check-flat-timing $(METAL_CHECK_VARS)
	$(MAKE) truss_pos_120_metal-equiv truss_pos_120_metal-delta-equiv check-metal-saturation check-metal-saturation-full

# Four-state on the metal revision's design file, with stat_busy's reset taken out
METAL_FOUR_STATE_BAD := $(BUILD_DIR)/checks_120_metal/four_state_bad
metal-four-state-fails: metal-src metal-mend-src
	rm -rf $(METAL_FOUR_STATE_BAD) && mkdir -p $(METAL_FOUR_STATE_BAD)
	sed '/^ *stat_busy <= 1.b0;$$/d' $(METAL_RTL)/register_file.sv > $(METAL_FOUR_STATE_BAD)/register_file.sv
	! cmp -s $(METAL_RTL)/register_file.sv $(METAL_FOUR_STATE_BAD)/register_file.sv
	$(PYTHON) scripts/design_with_file.py --design designs/truss_pos_120_metal.json \
	    --replace $(METAL_FOUR_STATE_BAD)/register_file.sv --out $(METAL_FOUR_STATE_BAD)/design.json
	@$(call must_fail,$(call FOUR_STATE_RUN,$(METAL_FOUR_STATE_BAD),--design $(METAL_FOUR_STATE_BAD)/design.json),unknown: stat_busy)

metal-own-checks-fail: metal-four-state-fails
	$(MAKE) check-scan-shift-fails check-power-ratio-fails check-em-fails check-em-shape-fails \
	    check-utilization-fails check-clocks-fails check-flat-timing-fails check-tm2-space-fails $(METAL_CHECK_VARS)
	$(MAKE) truss_pos_120_metal-equiv-fails truss_pos_120_metal-delta-equiv-fails check-metal-saturation-fails

signoff-120-metal: signoff-top-120-metal signoff-idle-120-metal
	$(MAKE) metal-own-checks
	$(MAKE) metal-own-checks-fail

# The grade's low-power revision at both levels, with the receiver mend on the top's spares:
# layouts, sign-off, the idle runs and the own checks on the revision's layouts, whose inputs
# the variables below point to
LP_CHECK_VARS = CHECKS_BUILD=$(BUILD_DIR)/checks_120_lp CHECK_TILE_RESULTS=$(score_tile_120_lp_RESULTS) \
	CHECK_TOP_RESULTS=$(truss_pos_120_lp_mend_MEND_RESULTS) CHECK_TILE_SYNTH=$(score_tile_120_lp_NETLIST) \
	CHECK_TOP_SYNTH=$(truss_pos_120_lp_mend_NETLIST) CHECK_TILE_VIEWS=$(SCORE_TILE_120_LP_VIEW_DIR) \
	CHECK_SRAM_LIBERTY=$(SCORE_TILE_120_LP_LIBERTY) FLAT_FUNC_SDC="$(TRUSS_POS_120_SDC_FILES)" \
	SIGNOFF_TILE_OUT=$(BUILD_DIR)/signoff/score_tile_120_lp SIGNOFF_TOP_OUT=$(BUILD_DIR)/signoff/truss_pos_120_lp \
	SIGNOFF_TILE_IDLE_OUT=$(BUILD_DIR)/signoff/score_tile_120_lp.idle \
	SIGNOFF_TOP_IDLE_OUT=$(BUILD_DIR)/signoff/truss_pos_120_lp.idle \
	READ_OFFSET_RESULTS=$(score_tile_120_lp_RESULTS) \
	READ_OFFSET_SPEF=$(BUILD_DIR)/signoff/score_tile_120_lp/parasitics/slow_1p08V_125C.spef

# The clock-gate check on the revision's top, whose libraries are the pads' and the tiles'
LP_TOP_CLOCK_GATES = CLOCK_GATES_RESULTS=$(truss_pos_120_lp_mend_MEND_RESULTS) \
	CLOCK_GATES_SPEF=$(BUILD_DIR)/signoff/truss_pos_120_lp/parasitics/slow_1p08V_125C.spef \
	CLOCK_GATES_LIBS="$(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(SCORE_TILE_120_LP_VIEW_DIR)/score_tile_slow.lib" CLOCK_GATES_WORK=$(BUILD_DIR)/checks_120_lp/clock_gates_top

.PHONY: signoff-tile-120-lp signoff-top-120-lp signoff-idle-120-lp lp-own-checks lp-own-checks-fail \
	lp-four-state-fails signoff-120-lp release-120-lp

signoff-tile-120-lp: score_tile_120_lp-gds lp-src lp-mend-src
	$(SIGNOFF) run signoff/score_tile_120_lp.toml $(SIGNOFF_RECORD)

signoff-top-120-lp: signoff-tile-120-lp truss_pos_120_lp-gds truss_pos_120_lp_mend-gds truss_pos_120_lp_mend-synth lp-mend-src
	$(SIGNOFF) run signoff/truss_pos_120_lp.toml $(SIGNOFF_RECORD)

signoff-idle-120-lp: lp-src lp-mend-src
	$(SIGNOFF) run signoff/score_tile_120_lp.toml --only power -D power_run=idle --out $(BUILD_DIR)/signoff/score_tile_120_lp.idle
	$(SIGNOFF) run signoff/truss_pos_120_lp.toml --only power -D power_run=idle --out $(BUILD_DIR)/signoff/truss_pos_120_lp.idle

lp-own-checks: lp-src lp-mend-src
	mkdir -p $(BUILD_DIR)/checks_120_lp/four_state
	$(call FOUR_STATE_RUN,$(BUILD_DIR)/checks_120_lp/four_state,--design designs/truss_pos_120_lp.json)
	$(MAKE) check-four-state-netlist check-scan-shift check-scan-shift-tile check-power-ratio check-em \
	    check-utilization check-clocks check-flat-timing check-read-offset $(LP_CHECK_VARS)
	$(MAKE) check-clock-gates $(LP_CHECK_VARS)
	$(MAKE) check-clock-gates $(LP_CHECK_VARS) $(LP_TOP_CLOCK_GATES)
	$(MAKE) check-floorplan-120-lp check-top-spares-120-lp
	$(MAKE) score_tile_120_lp-equiv truss_pos_120_lp-equiv truss_pos_120_lp_mend-equiv mend-delta-equiv-lp \
	    check-lp-saturation check-lp-saturation-full

# Four-state on the revision's design file, with stat_busy's reset taken out
LP_FOUR_STATE_BAD := $(BUILD_DIR)/checks_120_lp/four_state_bad
lp-four-state-fails: lp-src lp-mend-src
	rm -rf $(LP_FOUR_STATE_BAD) && mkdir -p $(LP_FOUR_STATE_BAD)
	sed '/^ *stat_busy <= 1.b0;$$/d' $(LP_RTL)/register_file.sv > $(LP_FOUR_STATE_BAD)/register_file.sv
	! cmp -s $(LP_RTL)/register_file.sv $(LP_FOUR_STATE_BAD)/register_file.sv
	$(PYTHON) scripts/design_with_file.py --design designs/truss_pos_120_lp.json \
	    --replace $(LP_FOUR_STATE_BAD)/register_file.sv --out $(LP_FOUR_STATE_BAD)/design.json
	@$(call must_fail,$(call FOUR_STATE_RUN,$(LP_FOUR_STATE_BAD),--design $(LP_FOUR_STATE_BAD)/design.json),unknown: stat_busy)

lp-own-checks-fail: lp-four-state-fails
	$(MAKE) check-scan-shift-fails check-scan-gate-fails check-scan-spare-fails check-power-ratio-fails check-em-fails check-em-shape-fails \
	    check-utilization-fails check-clocks-fails check-flat-timing-fails check-read-offset-late-fails \
	    check-clock-gates-fails check-tm2-space-fails $(LP_CHECK_VARS)
	$(MAKE) check-read-pins-fails score_tile_120_lp-equiv-fails truss_pos_120_lp-equiv-fails \
	    truss_pos_120_lp_mend-equiv-fails check-metal-saturation-fails

signoff-120-lp: signoff-top-120-lp signoff-idle-120-lp
	$(MAKE) lp-own-checks
	$(MAKE) lp-own-checks-fail

# Release bars on every level, once every level has passed
# The runs read finished results only, so they may run side by side, but a whole run takes
# up to 8 GB at the top: they go RELEASE_BAR_JOBS at a time. Each keeps its own log, and the
# target fails if any run fails.
# The released design's four levels, the grade's three and the low-power revision's two can
# also be released apart, each from its own clone, side by side.
RELEASE_LEVELS ?= score_tile truss_pos score_tile_eco truss_pos_eco score_tile_120 truss_pos_120 truss_pos_120_metal \
	score_tile_120_lp truss_pos_120_lp

release-released:
	$(MAKE) release RELEASE_PREREQUISITES=signoff RELEASE_LEVELS="score_tile truss_pos score_tile_eco truss_pos_eco"

release-120:
	$(MAKE) release RELEASE_PREREQUISITES="signoff-120 signoff-120-metal" \
	    RELEASE_LEVELS="score_tile_120 truss_pos_120 truss_pos_120_metal"

release-120-lp:
	$(MAKE) release RELEASE_PREREQUISITES=signoff-120-lp RELEASE_LEVELS="score_tile_120_lp truss_pos_120_lp"

RELEASE_PREREQUISITES ?= signoff signoff-120 signoff-120-metal signoff-120-lp
RELEASE_BAR_JOBS ?= 2
release: $(RELEASE_PREREQUISITES)
	mkdir -p $(BUILD_DIR)/release
	status=0; pids=""; \
	for level in $(RELEASE_LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml --release --out $(BUILD_DIR)/release/$$level \
	        > $(BUILD_DIR)/release/$$level.log 2>&1 & pids="$$pids $$!"; \
	    if [ $$(echo $$pids | wc -w) -ge $(RELEASE_BAR_JOBS) ]; then \
	        for pid in $$pids; do wait $$pid || status=1; done; pids=""; \
	    fi; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(RELEASE_LEVELS); do tail -n 1 $(BUILD_DIR)/release/$$level.log; done; \
	exit $$status

signoff: signoff-frozen signoff-eco
