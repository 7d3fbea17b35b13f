# Own checks of what sign-off does not measure. Each check-X target has a check-X-fails
# companion that runs the check on a damaged copy of its input and requires it to fail
# for the reason that the damage gives.

CHECKS_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(CHECKS_SCRIPTS)/..)
include $(PROJECT_ROOT)/tools/tools.mk

PYTHON ?= python3
CHECKS_BUILD := $(BUILD_DIR)/checks
KIT_LEF := $(PLATFORM_DIR)/lef
KIT_LIB := $(PLATFORM_DIR)/lib
CHECK_SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist

# Inputs: the flows' results, the synthesized netlists and sign-off's output folders
CHECK_TILE_RESULTS ?= $(BUILD_DIR)/score_tile/orfs/results/$(PLATFORM)/score_tile/base
CHECK_TOP_RESULTS ?= $(BUILD_DIR)/truss_pos/orfs/results/$(PLATFORM)/truss_pos/base
CHECK_TILE_SYNTH ?= $(BUILD_DIR)/score_tile/synth/score_tile.v
CHECK_TOP_SYNTH ?= $(BUILD_DIR)/truss_pos/synth/truss_pos.v
CHECK_TILE_VIEWS ?= $(BUILD_DIR)/score_tile/views
CHECK_SRAM_LIBERTY ?= $(BUILD_DIR)/score_tile/orfs/liberty
SIGNOFF_TILE_OUT ?= $(BUILD_DIR)/signoff/score_tile
SIGNOFF_TOP_OUT ?= $(BUILD_DIR)/signoff/truss_pos
SIGNOFF_TILE_IDLE_OUT ?= $(BUILD_DIR)/signoff/score_tile.idle
SIGNOFF_TOP_IDLE_OUT ?= $(BUILD_DIR)/signoff/truss_pos.idle

# Liberty of each corner
CHECK_LIBS_slow_1p08V_125C := $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(CHECK_SRAM_LIBERTY)/$(CHECK_SRAM)_slow_1p08V_125C.lib \
	$(KIT_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib
CHECK_LIBS_fast_1p32V_m40C := $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(CHECK_SRAM_LIBERTY)/$(CHECK_SRAM)_fast_1p32V_m55C.lib \
	$(KIT_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib

.PHONY: own-checks own-checks-fail check-four-state check-four-state-fails check-four-state-netlist \
	check-scan-shift check-scan-shift-tile check-scan-shift-fails check-scan-gate-fails check-scan-spare-fails check-power-ratio \
	check-power-ratio-fails check-em check-em-fails check-em-shape-fails check-utilization \
	check-utilization-fails check-clocks check-clocks-fails check-flat-timing check-flat-timing-fails \
	check-gate-rule check-gate-rule-eco check-gate-rule-120 check-gate-rule-fails check-gate-window-fails

own-checks: check-four-state check-four-state-netlist check-scan-shift check-power-ratio check-em \
	check-utilization check-clocks check-flat-timing check-gate-rule

own-checks-fail: check-four-state-fails check-scan-shift-fails check-power-ratio-fails check-em-fails \
	check-em-shape-fails check-utilization-fails check-clocks-fails check-flat-timing-fails \
	check-gate-rule-fails check-gate-window-fails check-tm2-space-fails

# A companion run: $(call must_fail,COMMAND,TEXT) passes only when COMMAND fails and prints TEXT.
must_fail = out=$$($(1) 2>&1); status=$$?; echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "the check passed a damaged input"; exit 1; fi; \
	echo "$$out" | grep -q -- "$(2)" || { echo "the check failed, but not on the damage"; exit 1; }; \
	echo "seen to fail as it should"

# A copy of a placed DEF without one spare cluster: $(call without_cluster,CLUSTER,DEF,COPY)
without_cluster = sed -E -e '/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_$(1)_/d}' \
	-e '/^NETS/,/^END NETS/s/ \( spare_$(1)_\S+ \S+ \)//g' $(2) > $(3) && ! cmp -s $(2) $(3)

# Four-state reset check
FOUR_STATE_RUN = $(PYTHON) scripts/four_state_check --file-list $(1)/files.f --log $(1)/sim.log $(2) \
	-- $(call simulate_cells,$(1)/files.f,four_state_tb)

check-four-state:
	mkdir -p $(CHECKS_BUILD)/four_state
	$(call FOUR_STATE_RUN,$(CHECKS_BUILD)/four_state,)

check-four-state-netlist:
	mkdir -p $(CHECKS_BUILD)/four_state_netlist
	$(call FOUR_STATE_RUN,$(CHECKS_BUILD)/four_state_netlist,\
	    --netlist $(SIGNOFF_TOP_OUT)/layout/final.v --netlist $(SIGNOFF_TILE_OUT)/layout/final.v)

# Damage: stat_busy loses its reset.
check-four-state-fails:
	rm -rf $(CHECKS_BUILD)/four_state_bad && mkdir -p $(CHECKS_BUILD)/four_state_bad/rtl
	cp rtl/*.sv $(CHECKS_BUILD)/four_state_bad/rtl/
	sed -i '/^ *stat_busy <= 1.b0;$$/d' $(CHECKS_BUILD)/four_state_bad/rtl/register_file.sv
	! cmp -s rtl/register_file.sv $(CHECKS_BUILD)/four_state_bad/rtl/register_file.sv
	@$(call must_fail,$(call FOUR_STATE_RUN,$(CHECKS_BUILD)/four_state_bad,\
	    --rtl-dir $(CHECKS_BUILD)/four_state_bad/rtl),unknown: stat_busy)

# Scan shift through every chain
SCAN_RUN = $(PYTHON) scripts/scan_shift_sim --lef $(KIT_LEF)/sg13g2_stdcell.lef --lef $(KIT_LEF)/sg13g2_io.lef \
	--file-list $(1)/files.f --log $(1)/sim.log
SCAN_TILE = $(call SCAN_RUN,$(1)) --netlist $(2) --top score_tile --chain scan_in:scan_out \
	--testbench tests/scan_shift_tile_tb.sv --testbench-top scan_shift_tile_tb \
	-- $(call simulate_cells,$(1)/files.f,scan_shift_tile_tb)

check-scan-shift:
	mkdir -p $(CHECKS_BUILD)/scan_chip
	$(call SCAN_RUN,$(CHECKS_BUILD)/scan_chip) --netlist $(CHECK_TOP_RESULTS)/6_final.v \
	    --netlist $(CHECK_TILE_RESULTS)/6_final.v --top truss_pos \
	    $(foreach chain,0 1 2 3,'--chain=ev_data[$(chain)]:res_data[$(chain)]') \
	    --testbench tests/scan_shift_tb.sv --testbench-top scan_shift_tb \
	    -- $(call simulate_cells,$(CHECKS_BUILD)/scan_chip/files.f,scan_shift_tb)

check-scan-shift-tile:
	mkdir -p $(CHECKS_BUILD)/scan_tile
	$(call SCAN_TILE,$(CHECKS_BUILD)/scan_tile,$(CHECK_TILE_RESULTS)/6_final.v)

# Damage: the first scan flop of the tile's netlist has its scan enable tied low. Spare
# flops, whose enable is already on a tie, and clock gates are passed over.
check-scan-shift-fails:
	mkdir -p $(CHECKS_BUILD)/scan_bad
	perl -pe '$$cell = $$1 if /^\s*(sg13g2_\w+)\s/; if (!$$done && $$cell =~ /dfrbp/ && s/\.SCE\((?!spare_)[^)]*\)/.SCE(1\x27b0)/) { $$done = 1 }' \
	    $(CHECK_TILE_RESULTS)/6_final.v > $(CHECKS_BUILD)/scan_bad/score_tile.v
	! cmp -s $(CHECK_TILE_RESULTS)/6_final.v $(CHECKS_BUILD)/scan_bad/score_tile.v
	@$(call must_fail,$(call SCAN_TILE,$(CHECKS_BUILD)/scan_bad,$(CHECKS_BUILD)/scan_bad/score_tile.v),scan_out x)

# Damage, on a tile with inferred clock gates: the first gate's test enable tied low, so its
# flops take no edge in shift and the chain loses their bits
check-scan-gate-fails:
	mkdir -p $(CHECKS_BUILD)/scan_gate_bad
	perl -pe '$$cell = $$1 if /^\s*(sg13g2_\w+)\s/; if (!$$done && $$cell eq "sg13g2_slgcp_1" && s/\.SCE\([^)]*\)/.SCE(1\x27b0)/) { $$done = 1 }' \
	    $(CHECK_TILE_RESULTS)/6_final.v > $(CHECKS_BUILD)/scan_gate_bad/score_tile.v
	! cmp -s $(CHECK_TILE_RESULTS)/6_final.v $(CHECKS_BUILD)/scan_gate_bad/score_tile.v
	@$(call must_fail,$(call SCAN_TILE,$(CHECKS_BUILD)/scan_gate_bad,$(CHECKS_BUILD)/scan_gate_bad/score_tile.v),went in as)

# Damage, on a tile with spare cells: the spare flop of cluster band_r00c0 drives that cluster's
# spare inverter and stays out of the chain.
SCAN_SPARE_BAD := $(CHECKS_BUILD)/scan_spare_bad
check-scan-spare-fails:
	mkdir -p $(SCAN_SPARE_BAD)
	sed -E -e 's/^( sg13g2_sdfrbpq_1 spare_band_r00c0_flop \()/\1.Q(spare_band_r00c0_used), /' \
	    -e 's/^( sg13g2_inv_1 spare_band_r00c0_inv1 \(\.A\()spare_band_r00c0_low0/\1spare_band_r00c0_used/' \
	    $(CHECK_TILE_RESULTS)/6_final.v > $(SCAN_SPARE_BAD)/score_tile.v
	test $$(grep -c "(spare_band_r00c0_used)" $(SCAN_SPARE_BAD)/score_tile.v) -eq 2
	@$(call must_fail,$(call SCAN_TILE,$(SCAN_SPARE_BAD),$(SCAN_SPARE_BAD)/score_tile.v),but in no scan chain)

# Idle power ratio, from the power check of the workload and idle runs at both levels
POWER_RUN = $(PYTHON) scripts/power_ratio.py --workload $(SIGNOFF_TOP_OUT)/report.json \
	--idle $(SIGNOFF_TOP_IDLE_OUT)/report.json --tile-workload $(1) --tile-idle $(SIGNOFF_TILE_IDLE_OUT)/report.json

check-power-ratio:
	$(call POWER_RUN,$(SIGNOFF_TILE_OUT)/report.json)

# Damage: the tile's workload report loses its macro power.
check-power-ratio-fails:
	mkdir -p $(CHECKS_BUILD)/power_bad
	$(PYTHON) scripts/damaged_report.py --remove-figure macro_power_mw \
	    $(SIGNOFF_TILE_OUT)/report.json $(CHECKS_BUILD)/power_bad/report.json
	@$(call must_fail,$(PYTHON) scripts/power_ratio.py --workload $(CHECKS_BUILD)/power_bad/report.json \
	    --idle $(SIGNOFF_TILE_OUT)/report.json,has no macro_power_mw)

# DC electromigration of each level's grid, from sign-off's currents and layout
EM_LEFS_score_tile := $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_LEF)/$(CHECK_SRAM).lef
EM_LEFS_truss_pos := $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_LEF)/sg13g2_io.lef \
	$(KIT_LEF)/bondpad_70x70.lef $(CHECK_TILE_VIEWS)/score_tile.lef
# $(call EM_SHAPES,LEVEL,DEF,IR FOLDER,WORK FOLDER)
EM_SHAPES = mkdir -p $(4) && \
	nets=$$(cd $(3) && ls *.current.csv | sed 's/\.current\.csv$$//') && \
	env EM_LEFS="$(EM_LEFS_$(1))" EM_DEF=$(2) EM_NETS="$$nets" EM_SHAPES=$(4)/shapes.tsv \
	    $(call pnr_script,scripts/em_shapes.tcl) > $(4)/shapes.log 2>&1 || { tail -5 $(4)/shapes.log; exit 1; }
# $(call EM_RUN,WORK FOLDER,CURRENT FILES)
EM_RUN = $(PYTHON) scripts/em_check.py --shapes $(1)/shapes.tsv \
	--tech-lef $(KIT_LEF)/sg13g2_tech.lef $(addprefix --current ,$(2))
EM_TILE := $(CHECKS_BUILD)/em_score_tile
EM_TOP := $(CHECKS_BUILD)/em_truss_pos
EM_BAD_SHAPE := $(CHECKS_BUILD)/em_bad_shape

check-em:
	$(call EM_SHAPES,score_tile,$(SIGNOFF_TILE_OUT)/layout/final.def,$(SIGNOFF_TILE_OUT)/ir,$(EM_TILE))
	$(call EM_RUN,$(EM_TILE),$(wildcard $(SIGNOFF_TILE_OUT)/ir/*.current.csv))
	$(call EM_SHAPES,truss_pos,$(SIGNOFF_TOP_OUT)/layout/final.def,$(SIGNOFF_TOP_OUT)/ir,$(EM_TOP))
	$(call EM_RUN,$(EM_TOP),$(wildcard $(SIGNOFF_TOP_OUT)/ir/*.current.csv))

# Damage: one segment of the tile's VDD carries 10 mA.
check-em-fails:
	$(call EM_SHAPES,score_tile,$(SIGNOFF_TILE_OUT)/layout/final.def,$(SIGNOFF_TILE_OUT)/ir,$(EM_TILE))
	mkdir -p $(CHECKS_BUILD)/em_bad
	awk -F, -v OFS=, 'NR == 2 { $$7 = "1.0e-02" } { print }' $(SIGNOFF_TILE_OUT)/ir/VDD.current.csv \
	    > $(CHECKS_BUILD)/em_bad/VDD.current.csv
	@$(call must_fail,$(call EM_RUN,$(EM_TILE),$(CHECKS_BUILD)/em_bad/VDD.current.csv),FAIL worst current)

# Damage: the tile's layout loses its first Metal5 stripe of VDD, whose segments still carry current.
check-em-shape-fails:
	mkdir -p $(EM_BAD_SHAPE)
	sed '0,/NEW Metal5 2000 + SHAPE STRIPE/{//d}' $(SIGNOFF_TILE_OUT)/layout/final.def > $(EM_BAD_SHAPE)/final.def
	! cmp -s $(SIGNOFF_TILE_OUT)/layout/final.def $(EM_BAD_SHAPE)/final.def
	$(call EM_SHAPES,score_tile,$(EM_BAD_SHAPE)/final.def,$(SIGNOFF_TILE_OUT)/ir,$(EM_BAD_SHAPE))
	@$(call must_fail,$(call EM_RUN,$(EM_BAD_SHAPE),$(SIGNOFF_TILE_OUT)/ir/VDD.current.csv),no drawn shape)

# Utilization by the plan's formula
UTILIZATION_RUN = $(PYTHON) scripts/utilization.py --top-netlist $(CHECK_TOP_SYNTH) \
	--tile-netlist $(CHECK_TILE_SYNTH) --lef $(KIT_LEF)/sg13g2_stdcell.lef --lef $(KIT_LEF)/$(CHECK_SRAM).lef

check-utilization:
	$(UTILIZATION_RUN) --floorplan flow/truss_pos/floorplan.mk

# Damage: a core 200 um wider and taller.
check-utilization-fails:
	mkdir -p $(CHECKS_BUILD)/utilization_bad
	awk '/CORE_AREA/ { $$6 += 200; $$7 += 200 } { print }' flow/truss_pos/floorplan.mk \
	    > $(CHECKS_BUILD)/utilization_bad/floorplan.mk
	@$(call must_fail,$(UTILIZATION_RUN) --floorplan $(CHECKS_BUILD)/utilization_bad/floorplan.mk,utilization: FAIL)

# TopMetal2 space beside a wide line (the kit's recommended rule TM2.bR) on the chip GDS of
# every top, which sign-off does not report. It runs on all five and fails if any has a miss
# or cannot be read; the README's known issues give its result. It is not one of the own
# checks that the sign-off targets run, so that a known miss does not stop them.
TM2_SPACE_RUN = $(or $(PYTHON_EXE),python3) scripts/check_tm2_space.py --top truss_pos --gds $(1)
TM2_SPACE_TOPS ?= truss_pos=$(BUILD_DIR)/truss_pos/final/truss_pos.gds \
	truss_pos_eco=$(BUILD_DIR)/truss_pos_eco/layout/final/truss_pos.gds \
	truss_pos_120=$(BUILD_DIR)/truss_pos_120_mend/final/truss_pos.gds \
	truss_pos_120_metal=$(BUILD_DIR)/truss_pos_120_metal/final/truss_pos.gds \
	truss_pos_120_lp=$(BUILD_DIR)/truss_pos_120_lp_mend/final/truss_pos.gds

.PHONY: check-tm2-space check-tm2-space-fails
check-tm2-space:
	status=0; \
	for top in $(TM2_SPACE_TOPS); do \
	    echo "$${top%%=*}:"; $(call TM2_SPACE_RUN,$${top#*=}) || status=1; \
	done; \
	exit $$status

# Damage: two 8 um wide lines 4 um apart over 60 um.
check-tm2-space-fails:
	mkdir -p $(CHECKS_BUILD)/tm2_space_bad
	$(call TM2_SPACE_RUN,$(CHECKS_BUILD)/tm2_space_bad/truss_pos.gds) --make-bad
	@$(call must_fail,$(call TM2_SPACE_RUN,$(CHECKS_BUILD)/tm2_space_bad/truss_pos.gds),space 4.000 um)

# Insertion delay and skew per clock, the tile's own tree first
CLOCK_STAGE ?= 6_final
CLOCK_RUN = mkdir -p $(CHECKS_BUILD)/clocks && env CLOCK_DB=$(1)/$(2).odb CLOCK_SDC=$(1)/$(2).sdc \
	CLOCK_SPEF=$(wildcard $(1)/$(2).spef) CLOCK_LIBS="$(3)" CLOCK_NAMES="$(4)" \
	CLOCK_SUMMARY=$(CHECKS_BUILD)/clocks/$(5).tsv CLOCK_BLOCKS="$(6)" $(call pnr_script,scripts/clock_report.tcl)
CLOCK_TILE_LIBS := $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(CHECK_SRAM_LIBERTY)/$(CHECK_SRAM)_slow_1p08V_125C.lib
CLOCK_TOP_LIBS := $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(CHECK_TILE_VIEWS)/score_tile_slow.lib
CLOCK_QUIET = > $(CHECKS_BUILD)/clocks_$(1).log 2>&1; status=$$?; grep -v "^read \|^\[INFO" $(CHECKS_BUILD)/clocks_$(1).log; exit $$status

check-clocks:
	$(call CLOCK_RUN,$(CHECK_TILE_RESULTS),$(CLOCK_STAGE),$(CLOCK_TILE_LIBS),clk,score_tile,) \
	    $(call CLOCK_QUIET,score_tile)
	$(call CLOCK_RUN,$(CHECK_TOP_RESULTS),$(CLOCK_STAGE),$(CLOCK_TOP_LIBS),clk ev_clk spi_sck res_clk,truss_pos,\
	    score_tile $(CHECKS_BUILD)/clocks/score_tile.tsv) $(call CLOCK_QUIET,truss_pos)

# Damage: the tile before its clock tree.
check-clocks-fails:
	@$(call must_fail,$(call CLOCK_RUN,$(CHECK_TILE_RESULTS),3_place,$(CLOCK_TILE_LIBS),clk,bad,),no clock tree yet)

# Flat timing of both levels in both modes at the slow and fast corners
# $(call FLAT_RUN,OPTIONS,CORNERS[,SCRIPT]), the script sourcing flat_timing.tcl where given
FLAT_RUN = $(PYTHON) scripts/flat_timing --top truss_pos --top-netlist $(SIGNOFF_TOP_OUT)/layout/final.v \
	--top-spef '$(SIGNOFF_TOP_OUT)/parasitics/{corner}.spef' \
	--block-netlist $(SIGNOFF_TILE_OUT)/layout/final.v --block-spef '$(SIGNOFF_TILE_OUT)/parasitics/{corner}.spef' \
	$(foreach tile,0 1 2 3,--block-instance u_tile$(tile)) \
	$(foreach corner,$(2),--corner '$(corner)=$(CHECK_LIBS_$(corner))') $(1) \
	-- $(call pnr_script,$(or $(3),scripts/flat_timing.tcl))

FLAT_FUNC_SDC ?= constraints/truss_pos.func.sdc

check-flat-timing:
	$(call FLAT_RUN,--mode "func=$(FLAT_FUNC_SDC)" --mode shift=constraints/truss_pos.shift.sdc \
	    --work $(CHECKS_BUILD)/flat_timing,slow_1p08V_125C fast_1p32V_m40C)

# Damage: the functional clock cut to 4 ns.
check-flat-timing-fails:
	mkdir -p $(CHECKS_BUILD)/flat_timing_bad
	sed -E 's/(create_clock -name clk -period )\S+/\14.0/' constraints/truss_pos.func.sdc \
	    > $(CHECKS_BUILD)/flat_timing_bad/func.sdc
	@$(call must_fail,$(call FLAT_RUN,--mode func=$(CHECKS_BUILD)/flat_timing_bad/func.sdc \
	    --work $(CHECKS_BUILD)/flat_timing_bad,slow_1p08V_125C),FAIL negative slack)

# 120 MHz grade: the released ECO databases timed flat at the grade's clocks, every
# endpoint listed by cause. The survey looks for negative slack, so that passes, but a
# session that fails for any other reason fails the target.
GRADE_SDC := constraints/grade_120.sdc
GRADE_TIMING_ONLY = $(CHECKS_BUILD)/grade_timing_only
GRADE_SESSIONS = env SURVEY_DIR=$(1) $(call FLAT_RUN,--mode "func=$(GRADE_SDC) constraints/truss_pos.func.sdc" \
	    --mode "shift=$(GRADE_SDC) constraints/truss_pos.shift.sdc" --work $(1),\
	    slow_1p08V_125C fast_1p32V_m40C,scripts/endpoint_survey.tcl) > $(1)/sessions.log 2>&1; \
	status=$$?; cat $(1)/sessions.log; \
	[ $$status -eq 0 ] || grep -q "^flat_timing: FAIL negative slack" $(1)/sessions.log

.PHONY: grade-timing-only grade-timing-only-fails

grade-timing-only grade-timing-only-fails: SIGNOFF_TOP_OUT = $(BUILD_DIR)/signoff/truss_pos_eco
grade-timing-only: SIGNOFF_TILE_OUT = $(BUILD_DIR)/signoff/score_tile_eco
grade-timing-only:
	rm -rf $(GRADE_TIMING_ONLY) && mkdir -p $(GRADE_TIMING_ONLY)
	$(call GRADE_SESSIONS,$(GRADE_TIMING_ONLY))
	$(PYTHON) scripts/endpoint_survey.py --survey $(GRADE_TIMING_ONLY) --list $(GRADE_TIMING_ONLY)/endpoints.txt \
	    > $(GRADE_TIMING_ONLY)/survey.txt; status=$$?; cat $(GRADE_TIMING_ONLY)/survey.txt; exit $$status

# Damage: the tile's layout is missing, so no session can run.
grade-timing-only-fails: override SIGNOFF_TILE_OUT = $(GRADE_TIMING_ONLY)_bad
grade-timing-only-fails:
	rm -rf $(GRADE_TIMING_ONLY)_bad && mkdir -p $(GRADE_TIMING_ONLY)_bad
	@$(call must_fail,$(call GRADE_SESSIONS,$(GRADE_TIMING_ONLY)_bad),missing $(GRADE_TIMING_ONLY)_bad/layout/final.v)

# Root clock gates against their rules, by white-box assertions bound into the RTL
# Sign-off's bench takes no bind into the design, so the chip's testbench runs here once more
# with tb/gate_rule_check.sv, on RTL alone, for every run of the design file.
GATE_RULE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_RULE_MODELS := $(GATE_RULE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(GATE_RULE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(GATE_RULE_KIT)/sg13g2_io/verilog/sg13g2_io.v
GATE_RULE_TIMEOUT ?= 300
# $(call GATE_RULE_PREPARE,WORK FOLDER,RTL FOLDER,DESIGN FILE) writes files.f and runs.txt.
GATE_RULE_PREPARE = $(PYTHON) scripts/gate_rule_files.py --design $(3) --rtl-dir $(2) --out $(1) \
	tb/gate_rule_check.sv $(GATE_RULE_MODELS)
# $(call GATE_RULE_RUN,WORK FOLDER,RTL FOLDER,DESIGN FILE)
GATE_RULE_RUN = rm -rf $(1) && mkdir -p $(1) && $(call GATE_RULE_PREPARE,$(1),$(2),$(3)) && \
	status=0; count=0; \
	while read -r run; do \
	    count=$$((count + 1)); log=$(1)/run$$count.log; \
	    if timeout $(GATE_RULE_TIMEOUT) $(call simulate_cells,$(1)/files.f,truss_pos_tb,$$run) < /dev/null > $$log 2>&1 \
	        && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	        echo "pass $$run"; \
	    else \
	        echo "FAIL $$run (log $$log)"; grep -m 3 "white-box gate rule" $$log; status=1; \
	    fi; \
	done < $(1)/runs.txt; \
	if [ $$count -eq 0 ]; then echo "no bench runs in the design file"; exit 1; fi; exit $$status
GATE_RULE_BAD = $(CHECKS_BUILD)/gate_rule_bad
GATE_WINDOW_BAD = $(CHECKS_BUILD)/gate_window_bad

check-gate-rule:
	@$(call GATE_RULE_RUN,$(CHECKS_BUILD)/gate_rule,rtl,designs/truss_pos.json)

# The ECO's mended copy of the sources, with its own bench runs
check-gate-rule-eco: eco-mend-src
	@$(call GATE_RULE_RUN,$(CHECKS_BUILD)/gate_rule_eco,$(eco_MEND_RTL),designs/truss_pos_eco.json)

# The 120 MHz grade's bench runs, at its clock period
check-gate-rule-120: eco-mend-src
	@$(call GATE_RULE_RUN,$(CHECKS_BUILD)/gate_rule_120,$(eco_MEND_RTL),designs/truss_pos_120.json)

# Damage: the test enable of tile 3's gate is inverted, which holds the gate open in func mode.
check-gate-rule-fails:
	rm -rf $(GATE_RULE_BAD) && mkdir -p $(GATE_RULE_BAD)/rtl
	cp rtl/*.sv $(GATE_RULE_BAD)/rtl/
	sed -i '0,/\.test_enable (test_mode),/s//.test_enable (b == 3 ? !test_mode : test_mode),/' \
	    $(GATE_RULE_BAD)/rtl/gate_control.sv
	! cmp -s rtl/gate_control.sv $(GATE_RULE_BAD)/rtl/gate_control.sv
	@$(call must_fail,$(call GATE_RULE_RUN,$(GATE_RULE_BAD)/work,$(GATE_RULE_BAD)/rtl,designs/truss_pos.json),u_tile3 clock gate open)

# Damage: the lane enable is held high, which holds every tile gate open.
check-gate-window-fails:
	rm -rf $(GATE_WINDOW_BAD) && mkdir -p $(GATE_WINDOW_BAD)/rtl
	cp rtl/*.sv $(GATE_WINDOW_BAD)/rtl/
	sed -i "s/^    lanes_active = 1'b0;$$/    lanes_active = 1'b1;/" $(GATE_WINDOW_BAD)/rtl/search_sequencer.sv
	! cmp -s rtl/search_sequencer.sv $(GATE_WINDOW_BAD)/rtl/search_sequencer.sv
	@$(call must_fail,$(call GATE_RULE_RUN,$(GATE_WINDOW_BAD)/work,$(GATE_WINDOW_BAD)/rtl,designs/truss_pos.json),open outside every read window)

# Read registers clocked after their SRAM, on the 120 MHz grade's tile at slow with OCV
READ_OFFSET_RESULTS ?= $(BUILD_DIR)/score_tile_120/orfs/results/$(PLATFORM)/score_tile/base
READ_OFFSET_STAGE ?= 6_final
READ_OFFSET_SPEF ?= $(BUILD_DIR)/signoff/score_tile_120/parasitics/slow_1p08V_125C.spef
READ_OFFSET_LIBS ?= $(CLOCK_TILE_LIBS)
READ_OFFSET_BAD_RESULTS ?= $(score_tile_RESULTS)
READ_OFFSET_BAD_SPEF ?= $(READ_OFFSET_BAD_RESULTS)/6_final.spef
# $(call READ_OFFSET_RUN,RESULTS FOLDER,SPEF,WORK FOLDER)
READ_OFFSET_RUN = $(PYTHON) scripts/read_offset --db $(1)/$(READ_OFFSET_STAGE).odb --sdc $(1)/$(READ_OFFSET_STAGE).sdc \
	--spef $(2) $(addprefix --lib ,$(READ_OFFSET_LIBS)) --sram $(CHECK_SRAM) --log $(3)/session.log \
	-- $(call pnr_script,scripts/read_offset.tcl)

.PHONY: check-read-offset check-read-offset-fails check-read-offset-late-fails

check-read-offset:
	$(call READ_OFFSET_RUN,$(READ_OFFSET_RESULTS),$(READ_OFFSET_SPEF),$(CHECKS_BUILD)/read_offset)

# Bad input: the released tile at 105 MHz with the flow's parasitics, whose tree levels SRAMs and
# read registers within 0.15 ns
check-read-offset-fails: score_tile-stage-finish
	@$(call must_fail,$(call READ_OFFSET_RUN,$(READ_OFFSET_BAD_RESULTS),$(READ_OFFSET_BAD_SPEF),\
	    $(CHECKS_BUILD)/read_offset_bad),clocked less than)

# Bad input above the plan: a copy of the grade's tile whose read registers' leaf buffers are
# delay gates, with the same parasitics
READ_OFFSET_LATE := $(CHECKS_BUILD)/read_offset_late
check-read-offset-late-fails:
	rm -rf $(READ_OFFSET_LATE) && mkdir -p $(READ_OFFSET_LATE)
	env LATE_DB_IN=$(READ_OFFSET_RESULTS)/$(READ_OFFSET_STAGE).odb LATE_DB_OUT=$(READ_OFFSET_LATE)/$(READ_OFFSET_STAGE).odb \
	    $(call pnr_script,scripts/read_offset_late.tcl) > $(READ_OFFSET_LATE)/damage.log 2>&1 \
	    || { tail -5 $(READ_OFFSET_LATE)/damage.log; exit 1; }
	grep "^read registers:" $(READ_OFFSET_LATE)/damage.log
	cp $(READ_OFFSET_RESULTS)/$(READ_OFFSET_STAGE).sdc $(READ_OFFSET_LATE)/
	@$(call must_fail,$(call READ_OFFSET_RUN,$(READ_OFFSET_LATE),$(READ_OFFSET_SPEF),\
	    $(READ_OFFSET_LATE)/work),clocked more than)
