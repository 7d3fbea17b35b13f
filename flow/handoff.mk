# Hand-off views of the frozen design, of the ECO, of the 120 MHz grade, of its metal revision
# and of its low-power revision

HANDOFF_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/handoff
PROJECT_ROOT ?= $(abspath $(HANDOFF_SCRIPTS)/../..)
include $(PROJECT_ROOT)/tools/tools.mk

PYTHON ?= python3
STA ?= sta
HANDOFF_BUILD ?= $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
HANDOFF_STDCELL_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_IO_SLOW := $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
HANDOFF_BOND_PAD_LIB := $(PROJECT_ROOT)/flow/truss_pos/views/bondpad_70x70.lib
HANDOFF_PAD_RING := $(PROJECT_ROOT)/flow/truss_pos/pad_ring.tcl
HANDOFF_SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist

# Frozen design: the flows' results and the sign-off runs of make signoff
HANDOFF_frozen_TOP_RESULTS := $(BUILD_DIR)/truss_pos/orfs/results/$(PLATFORM)/truss_pos/base
HANDOFF_frozen_TOP_GDS := $(BUILD_DIR)/truss_pos/final/truss_pos.gds
HANDOFF_frozen_TOP_DEF := $(HANDOFF_frozen_TOP_RESULTS)/6_final.def
HANDOFF_frozen_TOP_ODB := $(HANDOFF_frozen_TOP_RESULTS)/6_final.odb
HANDOFF_frozen_TOP_NETLIST := $(HANDOFF_frozen_TOP_RESULTS)/6_final.v
HANDOFF_frozen_TOP_SDC_func := $(PROJECT_ROOT)/constraints/truss_pos.func.sdc
HANDOFF_frozen_TOP_SDC_shift := $(PROJECT_ROOT)/constraints/truss_pos.shift.sdc
HANDOFF_frozen_TILE_RESULTS := $(BUILD_DIR)/score_tile/orfs/results/$(PLATFORM)/score_tile/base
HANDOFF_frozen_TILE_GDS := $(HANDOFF_frozen_TILE_RESULTS)/6_final.gds
HANDOFF_frozen_TILE_DEF := $(HANDOFF_frozen_TILE_RESULTS)/6_final.def
HANDOFF_frozen_TILE_NETLIST := $(HANDOFF_frozen_TILE_RESULTS)/6_final.v
HANDOFF_frozen_TILE_VIEWS := $(BUILD_DIR)/score_tile/views
HANDOFF_frozen_TILE_SDC := $(PROJECT_ROOT)/constraints/score_tile.sdc
HANDOFF_frozen_SRAM_SLOW := $(BUILD_DIR)/score_tile/orfs/liberty/$(HANDOFF_SRAM)_slow_1p08V_125C.lib
HANDOFF_frozen_SIGNOFF_TOP := $(BUILD_DIR)/signoff/truss_pos
HANDOFF_frozen_SIGNOFF_TOP_IDLE := $(BUILD_DIR)/signoff/truss_pos.idle
HANDOFF_frozen_SIGNOFF_TILE := $(BUILD_DIR)/signoff/score_tile
HANDOFF_frozen_SIGNOFF_TILE_IDLE := $(BUILD_DIR)/signoff/score_tile.idle

# ECO: the files of the ECO layouts and their sign-off runs. The defaults are where the ECO's
# own make rules, read before this file, put them.
ECO_TOP_RESULTS ?= $(or $(TOP_ECO_RESULTS),$(BUILD_DIR)/truss_pos_eco/layout/orfs/results/$(PLATFORM)/truss_pos/base)
ECO_TOP_GDS ?= $(or $(TOP_ECO_FINAL),$(BUILD_DIR)/truss_pos_eco/layout/final)/truss_pos.gds
ECO_TOP_DEF ?= $(ECO_TOP_RESULTS)/6_final.def
ECO_TOP_ODB ?= $(ECO_TOP_RESULTS)/6_final.odb
ECO_TOP_NETLIST ?= $(ECO_TOP_RESULTS)/6_final.v
ECO_TOP_SDC_func ?= $(HANDOFF_frozen_TOP_SDC_func)
ECO_TOP_SDC_shift ?= $(HANDOFF_frozen_TOP_SDC_shift)
ECO_TILE_RESULTS ?= $(or $(TILE_ECO_RESULTS),$(BUILD_DIR)/score_tile_eco/layout/orfs/results/$(PLATFORM)/score_tile/base)
ECO_TILE_GDS ?= $(ECO_TILE_RESULTS)/6_final.gds
ECO_TILE_DEF ?= $(ECO_TILE_RESULTS)/6_final.def
ECO_TILE_NETLIST ?= $(ECO_TILE_RESULTS)/6_final.v
ECO_TILE_VIEWS ?= $(or $(SCORE_TILE_ECO_VIEW_DIR),$(BUILD_DIR)/score_tile_eco/views)
ECO_TILE_SDC ?= $(or $(TILE_ECO_SDC),$(HANDOFF_frozen_TILE_SDC) $(PROJECT_ROOT)/flow/eco/score_tile_eco.sdc)
ECO_SIGNOFF_TOP ?= $(BUILD_DIR)/signoff/truss_pos_eco
ECO_SIGNOFF_TOP_IDLE ?= $(BUILD_DIR)/signoff/truss_pos_eco.idle
ECO_SIGNOFF_TILE ?= $(BUILD_DIR)/signoff/score_tile_eco
ECO_SIGNOFF_TILE_IDLE ?= $(BUILD_DIR)/signoff/score_tile_eco.idle

HANDOFF_eco_TOP_GDS = $(ECO_TOP_GDS)
HANDOFF_eco_TOP_DEF = $(ECO_TOP_DEF)
HANDOFF_eco_TOP_ODB = $(ECO_TOP_ODB)
HANDOFF_eco_TOP_NETLIST = $(ECO_TOP_NETLIST)
HANDOFF_eco_TOP_SDC_func = $(ECO_TOP_SDC_func)
HANDOFF_eco_TOP_SDC_shift = $(ECO_TOP_SDC_shift)
HANDOFF_eco_TILE_GDS = $(ECO_TILE_GDS)
HANDOFF_eco_TILE_DEF = $(ECO_TILE_DEF)
HANDOFF_eco_TILE_NETLIST = $(ECO_TILE_NETLIST)
HANDOFF_eco_TILE_VIEWS = $(ECO_TILE_VIEWS)
HANDOFF_eco_TILE_SDC = $(ECO_TILE_SDC)
HANDOFF_eco_SRAM_SLOW = $(HANDOFF_frozen_SRAM_SLOW)
HANDOFF_eco_SIGNOFF_TOP = $(ECO_SIGNOFF_TOP)
HANDOFF_eco_SIGNOFF_TOP_IDLE = $(ECO_SIGNOFF_TOP_IDLE)
HANDOFF_eco_SIGNOFF_TILE = $(ECO_SIGNOFF_TILE)
HANDOFF_eco_SIGNOFF_TILE_IDLE = $(ECO_SIGNOFF_TILE_IDLE)

# 120 MHz grade: the grade's own flows with the receiver mend on its top, and its sign-off
# runs. Its top constraints are the joined file that its flow read.
HANDOFF_g120_TOP_RESULTS := $(BUILD_DIR)/truss_pos_120_mend/orfs/results/$(PLATFORM)/truss_pos/base
HANDOFF_g120_TOP_GDS := $(BUILD_DIR)/truss_pos_120_mend/final/truss_pos.gds
HANDOFF_g120_TOP_DEF := $(HANDOFF_g120_TOP_RESULTS)/6_final.def
HANDOFF_g120_TOP_ODB := $(HANDOFF_g120_TOP_RESULTS)/6_final.odb
HANDOFF_g120_TOP_NETLIST := $(HANDOFF_g120_TOP_RESULTS)/6_final.v
HANDOFF_g120_TOP_SDC_func := $(BUILD_DIR)/truss_pos_120/constraints.sdc
HANDOFF_g120_TOP_SDC_shift := $(HANDOFF_frozen_TOP_SDC_shift)
HANDOFF_g120_TILE_RESULTS := $(BUILD_DIR)/score_tile_120/orfs/results/$(PLATFORM)/score_tile/base
HANDOFF_g120_TILE_GDS := $(HANDOFF_g120_TILE_RESULTS)/6_final.gds
HANDOFF_g120_TILE_DEF := $(HANDOFF_g120_TILE_RESULTS)/6_final.def
HANDOFF_g120_TILE_NETLIST := $(HANDOFF_g120_TILE_RESULTS)/6_final.v
HANDOFF_g120_TILE_VIEWS := $(BUILD_DIR)/score_tile_120/views
HANDOFF_g120_TILE_SDC := $(BUILD_DIR)/score_tile_120/constraints.sdc
HANDOFF_g120_SRAM_SLOW := $(BUILD_DIR)/score_tile_120/orfs/liberty/$(HANDOFF_SRAM)_slow_1p08V_125C.lib
HANDOFF_g120_SIGNOFF_TOP := $(BUILD_DIR)/signoff/truss_pos_120
HANDOFF_g120_SIGNOFF_TOP_IDLE := $(BUILD_DIR)/signoff/truss_pos_120.idle
HANDOFF_g120_SIGNOFF_TILE := $(BUILD_DIR)/signoff/score_tile_120
HANDOFF_g120_SIGNOFF_TILE_IDLE := $(BUILD_DIR)/signoff/score_tile_120.idle

# Metal revision of the grade: its own top on the grade's tiles. The top's constraints
# are the grade's.
HANDOFF_metal_TOP_RESULTS := $(BUILD_DIR)/truss_pos_120_metal/orfs/results/$(PLATFORM)/truss_pos/base
HANDOFF_metal_TOP_GDS := $(BUILD_DIR)/truss_pos_120_metal/final/truss_pos.gds
HANDOFF_metal_TOP_DEF := $(HANDOFF_metal_TOP_RESULTS)/6_final.def
HANDOFF_metal_TOP_ODB := $(HANDOFF_metal_TOP_RESULTS)/6_final.odb
HANDOFF_metal_TOP_NETLIST := $(HANDOFF_metal_TOP_RESULTS)/6_final.v
HANDOFF_metal_TOP_SDC_func := $(HANDOFF_g120_TOP_SDC_func)
HANDOFF_metal_TOP_SDC_shift := $(HANDOFF_g120_TOP_SDC_shift)
HANDOFF_metal_TILE_RESULTS := $(HANDOFF_g120_TILE_RESULTS)
HANDOFF_metal_TILE_GDS := $(HANDOFF_g120_TILE_GDS)
HANDOFF_metal_TILE_DEF := $(HANDOFF_g120_TILE_DEF)
HANDOFF_metal_TILE_NETLIST := $(HANDOFF_g120_TILE_NETLIST)
HANDOFF_metal_TILE_VIEWS := $(HANDOFF_g120_TILE_VIEWS)
HANDOFF_metal_TILE_SDC := $(HANDOFF_g120_TILE_SDC)
HANDOFF_metal_SRAM_SLOW := $(HANDOFF_g120_SRAM_SLOW)
HANDOFF_metal_SIGNOFF_TOP := $(BUILD_DIR)/signoff/truss_pos_120_metal
HANDOFF_metal_SIGNOFF_TOP_IDLE := $(BUILD_DIR)/signoff/truss_pos_120_metal.idle
HANDOFF_metal_SIGNOFF_TILE := $(HANDOFF_g120_SIGNOFF_TILE)
HANDOFF_metal_SIGNOFF_TILE_IDLE := $(HANDOFF_g120_SIGNOFF_TILE_IDLE)

# Low-power revision of the grade: its own top on its own tiles, with the grade's
# constraints
HANDOFF_lp_TOP_RESULTS := $(BUILD_DIR)/truss_pos_120_lp_mend/orfs/results/$(PLATFORM)/truss_pos/base
HANDOFF_lp_TOP_GDS := $(BUILD_DIR)/truss_pos_120_lp_mend/final/truss_pos.gds
HANDOFF_lp_TOP_DEF := $(HANDOFF_lp_TOP_RESULTS)/6_final.def
HANDOFF_lp_TOP_ODB := $(HANDOFF_lp_TOP_RESULTS)/6_final.odb
HANDOFF_lp_TOP_NETLIST := $(HANDOFF_lp_TOP_RESULTS)/6_final.v
HANDOFF_lp_TOP_SDC_func := $(BUILD_DIR)/truss_pos_120_lp/constraints.sdc
HANDOFF_lp_TOP_SDC_shift := $(HANDOFF_g120_TOP_SDC_shift)
HANDOFF_lp_TILE_RESULTS := $(BUILD_DIR)/score_tile_120_lp/orfs/results/$(PLATFORM)/score_tile/base
HANDOFF_lp_TILE_GDS := $(HANDOFF_lp_TILE_RESULTS)/6_final.gds
HANDOFF_lp_TILE_DEF := $(HANDOFF_lp_TILE_RESULTS)/6_final.def
HANDOFF_lp_TILE_NETLIST := $(HANDOFF_lp_TILE_RESULTS)/6_final.v
HANDOFF_lp_TILE_VIEWS := $(BUILD_DIR)/score_tile_120_lp/views
HANDOFF_lp_TILE_SDC := $(BUILD_DIR)/score_tile_120_lp/constraints.sdc
HANDOFF_lp_SRAM_SLOW := $(BUILD_DIR)/score_tile_120_lp/orfs/liberty/$(HANDOFF_SRAM)_slow_1p08V_125C.lib
HANDOFF_lp_SIGNOFF_TOP := $(BUILD_DIR)/signoff/truss_pos_120_lp
HANDOFF_lp_SIGNOFF_TOP_IDLE := $(BUILD_DIR)/signoff/truss_pos_120_lp.idle
HANDOFF_lp_SIGNOFF_TILE := $(BUILD_DIR)/signoff/score_tile_120_lp
HANDOFF_lp_SIGNOFF_TILE_IDLE := $(BUILD_DIR)/signoff/score_tile_120_lp.idle

# The files that each level's sign-off run must have read, as they are now
HANDOFF_TILE_VIEW_FILES := score_tile.lef score_tile_slow.lib score_tile_typ.lib score_tile_fast.lib
HANDOFF_frozen_TOP_SIGNED ?= $(HANDOFF_frozen_TOP_DEF) $(HANDOFF_frozen_TOP_GDS) $(HANDOFF_frozen_TILE_GDS) \
	$(addprefix $(HANDOFF_frozen_TILE_VIEWS)/,$(HANDOFF_TILE_VIEW_FILES))
HANDOFF_frozen_TILE_SIGNED ?= $(HANDOFF_frozen_TILE_DEF) $(HANDOFF_frozen_TILE_GDS)
HANDOFF_eco_TOP_SIGNED ?= $(HANDOFF_eco_TOP_DEF) $(HANDOFF_eco_TOP_GDS) $(HANDOFF_eco_TILE_GDS) \
	$(addprefix $(HANDOFF_eco_TILE_VIEWS)/,$(HANDOFF_TILE_VIEW_FILES))
HANDOFF_eco_TILE_SIGNED ?= $(HANDOFF_eco_TILE_DEF) $(HANDOFF_eco_TILE_GDS)
HANDOFF_g120_TOP_SIGNED ?= $(HANDOFF_g120_TOP_DEF) $(HANDOFF_g120_TOP_GDS) $(HANDOFF_g120_TILE_GDS) \
	$(addprefix $(HANDOFF_g120_TILE_VIEWS)/,$(HANDOFF_TILE_VIEW_FILES))
HANDOFF_g120_TILE_SIGNED ?= $(HANDOFF_g120_TILE_DEF) $(HANDOFF_g120_TILE_GDS)
HANDOFF_metal_TOP_SIGNED ?= $(HANDOFF_metal_TOP_DEF) $(HANDOFF_metal_TOP_GDS) $(HANDOFF_metal_TILE_GDS) \
	$(addprefix $(HANDOFF_metal_TILE_VIEWS)/,$(HANDOFF_TILE_VIEW_FILES))
HANDOFF_metal_TILE_SIGNED ?= $(HANDOFF_g120_TILE_SIGNED)
HANDOFF_lp_TOP_SIGNED ?= $(HANDOFF_lp_TOP_DEF) $(HANDOFF_lp_TOP_GDS) $(HANDOFF_lp_TILE_GDS) \
	$(addprefix $(HANDOFF_lp_TILE_VIEWS)/,$(HANDOFF_TILE_VIEW_FILES))
HANDOFF_lp_TILE_SIGNED ?= $(HANDOFF_lp_TILE_DEF) $(HANDOFF_lp_TILE_GDS)

.PHONY: handoff handoff-frozen handoff-eco handoff-g120 handoff-metal handoff-lp handoff-fails
handoff: handoff-frozen handoff-eco handoff-g120 handoff-metal handoff-lp

# A sign-off run has no make rule: make signoff runs them all.
$(BUILD_DIR)/signoff/%/report.json:
	@echo "handoff: no sign-off run in $(@D); make signoff runs it"
	@exit 1

# Views of one design (frozen or eco): $(eval $(call handoff_rules,VARIANT))
define handoff_rules
$(1)_HANDOFF := $(HANDOFF_BUILD)/$(1)
$(1)_HANDOFF_VIEWS := $$($(1)_HANDOFF)/gds/truss_pos.gds $$($(1)_HANDOFF)/gds/score_tile.gds \
	$$($(1)_HANDOFF)/lef/truss_pos.lef $$($(1)_HANDOFF)/lef/score_tile.lef \
	$$(foreach corner,slow typ fast,$$($(1)_HANDOFF)/lib/score_tile_$$(corner).lib) \
	$$($(1)_HANDOFF)/netlist/truss_pos.v $$($(1)_HANDOFF)/netlist/score_tile.v \
	$$(foreach level,truss_pos score_tile,$$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/spef/$$(level)_$$(corner).spef)) \
	$$(foreach level,truss_pos score_tile,$$(foreach mode,$(HANDOFF_MODES),$$($(1)_HANDOFF)/sdc/$$(level).$$(mode).sdc)) \
	$$($(1)_HANDOFF)/pads/pad_list.csv $$($(1)_HANDOFF)/pads/pad_timing.txt \
	$$(foreach level,truss_pos score_tile,$$(foreach kind,timing power ir,$$($(1)_HANDOFF)/reports/$$(level)_$$(kind).txt)) \
	$$($(1)_HANDOFF)/reports/power_ratio.txt

# Copies of what the flows wrote
$$($(1)_HANDOFF)/gds/truss_pos.gds: $$(HANDOFF_$(1)_TOP_GDS)
	mkdir -p $$(@D) && cp $$< $$@
$$($(1)_HANDOFF)/gds/score_tile.gds: $$(HANDOFF_$(1)_TILE_GDS)
	mkdir -p $$(@D) && cp $$< $$@
$$($(1)_HANDOFF)/lef/score_tile.lef: $$(HANDOFF_$(1)_TILE_VIEWS)/score_tile.lef
	mkdir -p $$(@D) && cp $$< $$@
$$($(1)_HANDOFF)/lib/score_tile_%.lib: $$(HANDOFF_$(1)_TILE_VIEWS)/score_tile_%.lib
	mkdir -p $$(@D) && cp $$< $$@
$$($(1)_HANDOFF)/netlist/truss_pos.v: $$(HANDOFF_$(1)_TOP_NETLIST)
	mkdir -p $$(@D) && cp $$< $$@
$$($(1)_HANDOFF)/netlist/score_tile.v: $$(HANDOFF_$(1)_TILE_NETLIST)
	mkdir -p $$(@D) && cp $$< $$@
$$($(1)_HANDOFF)/sdc/truss_pos.func.sdc: $$(HANDOFF_$(1)_TOP_SDC_func)
	mkdir -p $$(@D) && cp $$< $$@
$$($(1)_HANDOFF)/sdc/truss_pos.shift.sdc: $$(HANDOFF_$(1)_TOP_SDC_shift)
	mkdir -p $$(@D) && cp $$< $$@

# The chip's abstract
$$($(1)_HANDOFF)/lef/truss_pos.lef: $$(HANDOFF_$(1)_TOP_ODB) $(HANDOFF_SCRIPTS)/chip_lef.tcl
	mkdir -p $$(@D)
	HANDOFF_ODB=$$< HANDOFF_LEF=$$@.new $$(call pnr_script,$(HANDOFF_SCRIPTS)/chip_lef.tcl) \
	    > $$(@D)/truss_pos.log 2>&1 || (tail -20 $$(@D)/truss_pos.log; exit 1)
	grep -q "^END truss_pos" $$@.new
	mv $$@.new $$@

# The tile's constraints of each mode, as the timer reads them
$$($(1)_HANDOFF)/sdc/score_tile.%.sdc: $$(HANDOFF_$(1)_TILE_SDC) $$(HANDOFF_$(1)_TILE_NETLIST) \
	    $(HANDOFF_SCRIPTS)/mode_sdc.tcl
	mkdir -p $$(@D)
	HANDOFF_LIBS="$(HANDOFF_STDCELL_SLOW) $$(HANDOFF_$(1)_SRAM_SLOW)" HANDOFF_NETLIST=$$(HANDOFF_$(1)_TILE_NETLIST) \
	    HANDOFF_TOP=score_tile HANDOFF_MODE=$$* HANDOFF_SDC="$$(HANDOFF_$(1)_TILE_SDC)" HANDOFF_OUT=$$@.new \
	    $(STA) -no_init -exit $(HANDOFF_SCRIPTS)/mode_sdc.tcl > $$(@D)/score_tile.$$*.log 2>&1 \
	    || (tail -20 $$(@D)/score_tile.$$*.log; exit 1)
	grep -q "^create_clock" $$@.new
	mv $$@.new $$@

# Sign-off's excerpts, taken only from runs on these very files
$$($(1)_HANDOFF)/reports/truss_pos_timing.txt $$($(1)_HANDOFF)/reports/truss_pos_power.txt \
$$($(1)_HANDOFF)/reports/truss_pos_ir.txt &: $$(HANDOFF_$(1)_SIGNOFF_TOP)/report.json \
	    $$(HANDOFF_$(1)_SIGNOFF_TOP_IDLE)/report.json $(HANDOFF_SCRIPTS)/excerpts.py
	$(PYTHON) $(HANDOFF_SCRIPTS)/excerpts.py --level truss_pos --root $(PROJECT_ROOT) \
	    --signoff $$(HANDOFF_$(1)_SIGNOFF_TOP) --idle $$(HANDOFF_$(1)_SIGNOFF_TOP_IDLE) \
	    $$(addprefix --input ,$$(HANDOFF_$(1)_TOP_SIGNED)) \
	    --idle-input $$(HANDOFF_$(1)_TOP_DEF) --out $$($(1)_HANDOFF)/reports

$$($(1)_HANDOFF)/reports/score_tile_timing.txt $$($(1)_HANDOFF)/reports/score_tile_power.txt \
$$($(1)_HANDOFF)/reports/score_tile_ir.txt &: $$(HANDOFF_$(1)_SIGNOFF_TILE)/report.json \
	    $$(HANDOFF_$(1)_SIGNOFF_TILE_IDLE)/report.json $(HANDOFF_SCRIPTS)/excerpts.py
	$(PYTHON) $(HANDOFF_SCRIPTS)/excerpts.py --level score_tile --root $(PROJECT_ROOT) \
	    --signoff $$(HANDOFF_$(1)_SIGNOFF_TILE) --idle $$(HANDOFF_$(1)_SIGNOFF_TILE_IDLE) \
	    $$(addprefix --input ,$$(HANDOFF_$(1)_TILE_SIGNED)) \
	    --idle-input $$(HANDOFF_$(1)_TILE_DEF) --out $$($(1)_HANDOFF)/reports

$$($(1)_HANDOFF)/reports/power_ratio.txt: $$($(1)_HANDOFF)/reports/truss_pos_power.txt \
	    $$($(1)_HANDOFF)/reports/score_tile_power.txt
	$(PYTHON) $(PROJECT_ROOT)/scripts/power_ratio.py --workload $$(HANDOFF_$(1)_SIGNOFF_TOP)/report.json \
	    --idle $$(HANDOFF_$(1)_SIGNOFF_TOP_IDLE)/report.json --tile-workload $$(HANDOFF_$(1)_SIGNOFF_TILE)/report.json \
	    --tile-idle $$(HANDOFF_$(1)_SIGNOFF_TILE_IDLE)/report.json > $$@.new
	cat $$@.new
	mv $$@.new $$@

# Parasitics of each corner are sign-off's own extraction of the same layout, which the
# excerpts have just tied to the handed-off files.
$$($(1)_HANDOFF)/spef/truss_pos_%.spef: $$($(1)_HANDOFF)/reports/truss_pos_timing.txt
	mkdir -p $$(@D) && cp $$(HANDOFF_$(1)_SIGNOFF_TOP)/parasitics/$$*.spef $$@
$$($(1)_HANDOFF)/spef/score_tile_%.spef: $$($(1)_HANDOFF)/reports/score_tile_timing.txt
	mkdir -p $$(@D) && cp $$(HANDOFF_$(1)_SIGNOFF_TILE)/parasitics/$$*.spef $$@

# Pads
$$($(1)_HANDOFF)/pads/pad_list.csv: $$(HANDOFF_$(1)_TOP_DEF) $(HANDOFF_PAD_RING) $(HANDOFF_SCRIPTS)/pad_list.py
	mkdir -p $$(@D)
	$(PYTHON) $(HANDOFF_SCRIPTS)/pad_list.py --def $$< --pad-ring $(HANDOFF_PAD_RING) --out $$@.new
	mv $$@.new $$@

$$($(1)_HANDOFF)/pads/pad_timing.txt: $$($(1)_HANDOFF)/netlist/truss_pos.v \
	    $$($(1)_HANDOFF)/spef/truss_pos_slow_1p08V_125C.spef $$($(1)_HANDOFF)/sdc/truss_pos.func.sdc \
	    $$($(1)_HANDOFF)/lib/score_tile_slow.lib $(HANDOFF_SCRIPTS)/pad_timing.tcl $(HANDOFF_SCRIPTS)/pad_report.py
	HANDOFF_LIBS="$(HANDOFF_STDCELL_SLOW) $(HANDOFF_IO_SLOW) $$($(1)_HANDOFF)/lib/score_tile_slow.lib $(HANDOFF_BOND_PAD_LIB)" \
	    HANDOFF_NETLIST=$$< HANDOFF_TOP=truss_pos HANDOFF_SPEF=$$($(1)_HANDOFF)/spef/truss_pos_slow_1p08V_125C.spef \
	    HANDOFF_SDC=$$($(1)_HANDOFF)/sdc/truss_pos.func.sdc HANDOFF_PAD_TIMING=$$(@D)/pad_timing.tsv \
	    $(STA) -no_init -exit $(HANDOFF_SCRIPTS)/pad_timing.tcl > $$(@D)/pad_timing.log 2>&1 \
	    || (tail -20 $$(@D)/pad_timing.log; exit 1)
	$(PYTHON) $(HANDOFF_SCRIPTS)/pad_report.py --timing $$(@D)/pad_timing.tsv --liberty $(HANDOFF_IO_SLOW) \
	    --title "Output pads of truss_pos ($(1)), mode func, slow_1p08V_125C, 10 pF at every output" --out $$@.new
	mv $$@.new $$@

# Checksums of every view
$$($(1)_HANDOFF)/checksums.sha256: $$($(1)_HANDOFF_VIEWS)
	cd $$($(1)_HANDOFF) && sha256sum $$(patsubst $$($(1)_HANDOFF)/%,%,$$^) > checksums.sha256.new
	mv $$@.new $$@

handoff-$(1): $$($(1)_HANDOFF)/checksums.sha256
	@echo "handoff: $(1) views in $$($(1)_HANDOFF)"
endef

$(eval $(call handoff_rules,frozen))
$(eval $(call handoff_rules,eco))
$(eval $(call handoff_rules,g120))
$(eval $(call handoff_rules,metal))
$(eval $(call handoff_rules,lp))

# The checks of the hand-off must also be seen to fail: a sign-off report whose DEF is not
# the handed-off one, and a pad ring whose first two event data pads trade places.
HANDOFF_FAILS := $(HANDOFF_BUILD)/fails
handoff-fails:
	mkdir -p $(HANDOFF_FAILS)/signoff
	$(PYTHON) $(PROJECT_ROOT)/scripts/damaged_report.py --zero-input 6_final.def \
	    $(HANDOFF_frozen_SIGNOFF_TILE)/report.json $(HANDOFF_FAILS)/signoff/report.json
	@$(call must_fail,$(PYTHON) $(HANDOFF_SCRIPTS)/excerpts.py --level score_tile --root $(PROJECT_ROOT) \
	    --signoff $(HANDOFF_FAILS)/signoff --input $(HANDOFF_frozen_TILE_DEF) \
	    --out $(HANDOFF_FAILS)/reports,changed after the sign-off run)
	sed -E 's/^(    VDD IOVDD) (ev_data\[0\]) (ev_data\[1\])/\1 \3 \2/' $(HANDOFF_PAD_RING) > $(HANDOFF_FAILS)/pad_ring.tcl
	! cmp -s $(HANDOFF_PAD_RING) $(HANDOFF_FAILS)/pad_ring.tcl
	@$(call must_fail,$(PYTHON) $(HANDOFF_SCRIPTS)/pad_list.py --def $(HANDOFF_frozen_TOP_DEF) \
	    --pad-ring $(HANDOFF_FAILS)/pad_ring.tcl --out $(HANDOFF_FAILS)/pad_list.csv,west side is placed as)
