# Metal revision of the 120 MHz grade's top: the patched copy, its synthesis, and the
# hand-written delta on the grade's netlist

METAL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
METAL_SRC := $(BUILD_DIR)/metal/src
METAL_RTL := $(METAL_SRC)/rtl

# Patched copy of the RTL, the testbench and the tests
# The grade's copy with the metal revision's patches on top. The bench patch is applied
# when it is there.
METAL_PATCHES = $(ECO_PATCHES) $(METAL_DIR)/metal_rtl.patch $(wildcard $(METAL_DIR)/metal_bench.patch)
METAL_SRC_STAMP := $(BUILD_DIR)/metal/stamps/src.sha256
METAL_SRC_DONE := $(METAL_SRC)/.patched

$(METAL_SRC_STAMP): FORCE
	mkdir -p $(@D)
	{ cd $(PROJECT_ROOT) && find $(ECO_SOURCE_DIRS) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' -print0 \
	      | sort -z | xargs -0 sha256sum && sha256sum $(METAL_PATCHES); } > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(METAL_SRC_DONE): $(METAL_SRC_STAMP)
	rm -rf $(METAL_SRC).new && mkdir -p $(METAL_SRC).new
	tar -C $(PROJECT_ROOT) --exclude=__pycache__ --exclude='*.pyc' -cf - $(ECO_SOURCE_DIRS) | tar -C $(METAL_SRC).new -xf -
	for patch in $(METAL_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(METAL_SRC).new -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $(METAL_SRC).new/.patched
	rm -rf $(METAL_SRC) && mv $(METAL_SRC).new $(METAL_SRC)

.PHONY: metal-src
metal-src: $(METAL_SRC_DONE)

$(eval $(call mend_src_rules,metal,$(METAL_PATCHES)))

# Synthesis of the copy, with the grade top's constraints, tile views and settings
# This netlist is the reference of the metal revision's equivalence. The revision's layout
# is the delta below on the grade's routed database, so the level has no flow settings.
truss_pos_120_metal_TOP := truss_pos
METAL_TILE_RTL = $(metal_MEND_RTL)/score_tile.sv $(metal_MEND_RTL)/truss_sram.sv $(wildcard $(metal_MEND_RTL)/tile_*.sv)
truss_pos_120_metal_RTL = $(metal_MEND_RTL)/truss_pkg.sv \
	$(filter-out $(metal_MEND_RTL)/truss_pkg.sv $(METAL_TILE_RTL),$(sort $(wildcard $(metal_MEND_RTL)/*.sv)))
truss_pos_120_metal_INCLUDE_DIR := $(metal_MEND_RTL)
truss_pos_120_metal_BUILD := $(BUILD_DIR)/truss_pos_120_metal
truss_pos_120_metal_SDC := $(BUILD_DIR)/metal/constraints.sdc
truss_pos_120_metal_MACRO_LIBS = $(truss_pos_120_MACRO_LIBS)
truss_pos_120_metal_MACRO_LEFS = $(truss_pos_120_MACRO_LEFS)
truss_pos_120_metal_DONT_USE = $(truss_pos_120_DONT_USE)
truss_pos_120_metal_KEEP_MODULES = $(truss_pos_120_KEEP_MODULES)
truss_pos_120_metal_SCAN_OUTPUTS = $(truss_pos_120_SCAN_OUTPUTS)
truss_pos_120_metal_EQUIV_CONSTANTS = $(truss_pos_120_EQUIV_CONSTANTS)
truss_pos_120_metal_EQUIV_CLOCKS = $(truss_pos_120_EQUIV_CLOCKS)
truss_pos_120_metal_EQUIV_MULTICLOCK = $(truss_pos_120_EQUIV_MULTICLOCK)

$(eval $(call tool_rules,truss_pos_120_metal))

$(truss_pos_120_metal_SYNTH_STAMP): $(metal_MEND_DONE) $(truss_pos_120_metal_SDC)

# The flow's stages would lay the netlist out anew over the revision's results, so they stop.
$(truss_pos_120_metal_LAYOUT_STAMP): truss_pos_120_metal-no-flow
.PHONY: truss_pos_120_metal-no-flow
truss_pos_120_metal-no-flow:
	@echo "the metal revision is laid out from the grade's routed database, not by the flow"; exit 1

# The grade top's constraint files, joined as its own rules join them
$(truss_pos_120_metal_SDC): FORCE
	mkdir -p $(@D)
	cat $(TRUSS_POS_120_SDC_FILES) > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# Hand-written delta on the grade's netlist
# The delta is applied to the grade top's synthesized netlist, which must then equal the
# metal revision's RTL. Each netlist's folder holds the grade's synthesis stages, which
# guide the equivalence check.
METAL_DELTA := $(METAL_DIR)/metal_delta.json
METAL_DELTA_BUILD = $(truss_pos_120_metal_BUILD)/delta
APPLY_DELTA = $(PYTHON) $(METAL_DIR)/apply_delta.py --top truss_pos --liberty $(TOOLS_SC_SLOW_LIB) \
	$(addprefix --liberty ,$(truss_pos_120_MACRO_LIBS))

# $(call METAL_DELTA_NETLIST,DELTA,FOLDER) applies a delta to the grade's netlist in FOLDER.
METAL_DELTA_NETLIST = rm -rf $(2) && mkdir -p $(2) && cp -r $(dir $(truss_pos_120_NETLIST))stages $(2)/stages && \
	$(APPLY_DELTA) --netlist $(truss_pos_120_NETLIST) --delta $(1) -o $(2)/truss_pos.v

.PHONY: truss_pos_120_metal-delta-equiv truss_pos_120_metal-delta-equiv-fails
truss_pos_120_metal-delta-equiv: truss_pos_120-synth metal-mend-src
	$(call METAL_DELTA_NETLIST,$(METAL_DELTA),$(METAL_DELTA_BUILD)/applied)
	$(APPLY_DELTA) --netlist $(METAL_DELTA_BUILD)/applied/truss_pos.v --delta $(MEND_DELTA) \
	    -o $(METAL_DELTA_BUILD)/applied/mended.v
	mv $(METAL_DELTA_BUILD)/applied/mended.v $(METAL_DELTA_BUILD)/applied/truss_pos.v
	$(call equiv_netlist,truss_pos_120_metal,$(METAL_DELTA_BUILD)/applied/truss_pos.v,$(METAL_DELTA_BUILD)/equiv)

# The companion feeds the counter's event gate from the ID select instead of the drop
# event, so DROPS counts in every cycle without an ID address, and must end with a
# difference. A damage that shows only deep in the count, such as a detect that stops it at
# 0x7FFF, got no answer from the check instead.
truss_pos_120_metal-delta-equiv-fails: truss_pos_120-synth metal-mend-src
	mkdir -p $(METAL_DELTA_BUILD)
	$(PYTHON) $(METAL_DIR)/move_delta_input.py --delta $(METAL_DELTA) --gate metal_drop_event --pin A \
	    --to-gate metal_id_select_n --out $(METAL_DELTA_BUILD)/moved_input.json
	$(call METAL_DELTA_NETLIST,$(METAL_DELTA_BUILD)/moved_input.json,$(METAL_DELTA_BUILD)/moved_input)
	$(APPLY_DELTA) --netlist $(METAL_DELTA_BUILD)/moved_input/truss_pos.v --delta $(MEND_DELTA) \
	    -o $(METAL_DELTA_BUILD)/moved_input/mended.v
	mv $(METAL_DELTA_BUILD)/moved_input/mended.v $(METAL_DELTA_BUILD)/moved_input/truss_pos.v
	$(call equiv_netlist_differs,truss_pos_120_metal,$(METAL_DELTA_BUILD)/moved_input/truss_pos.v,$(METAL_DELTA_BUILD)/equiv_fails)
