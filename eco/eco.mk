# Depth-correction ECO: the patched copy of the sources and its synthesis at both levels

ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(ECO_DIR)/..)
ECO_BUILD := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_RTL := $(ECO_SRC)/rtl

# Patched copy of the RTL, the testbench and the tests
# The frozen files stay as they are, so make still rebuilds the frozen design. The bench
# patch comes with the ECO's tests and is applied when it is there. The copy is made
# again when the content of a source or a patch changes.
ECO_PATCHES = $(ECO_DIR)/rtl.patch $(wildcard $(ECO_DIR)/bench.patch) $(ECO_DIR)/tile_bench.patch
ECO_SOURCE_DIRS := rtl tb tests
ECO_SRC_STAMP := $(ECO_BUILD)/stamps/src.sha256
ECO_SRC_DONE := $(ECO_SRC)/.patched

$(ECO_SRC_STAMP): FORCE
	mkdir -p $(@D)
	{ cd $(PROJECT_ROOT) && find $(ECO_SOURCE_DIRS) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' -print0 \
	      | sort -z | xargs -0 sha256sum && sha256sum $(ECO_PATCHES); } > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# The copy is patched beside the old one and then swapped in, so that a simulation that
# reads the old copy meanwhile finds whole files.
$(ECO_SRC_DONE): $(ECO_SRC_STAMP)
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	tar -C $(PROJECT_ROOT) --exclude=__pycache__ --exclude='*.pyc' -cf - $(ECO_SOURCE_DIRS) | tar -C $(ECO_SRC).new -xf -
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(ECO_SRC).new -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $(ECO_SRC).new/.patched
	rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)

.PHONY: eco-src
eco-src: $(ECO_SRC_DONE)

$(eval $(call mend_src_rules,eco,$(ECO_PATCHES)))

# The copy with the frame logic's reset on a release synchronizer of its own, as it was
# before every ev_clk reset left reset from one first stage. The release test's companion
# runs on it.
$(eval $(call mend_src_rules,eco_split,$(ECO_PATCHES),$(MEND_SPLIT_PATCH)))

# Tile synthesis, with the frozen tile's constraints and settings
score_tile_eco_TOP := score_tile
score_tile_eco_RTL = $(ECO_RTL)/truss_pkg.sv $(ECO_RTL)/truss_sram.sv \
	$(sort $(wildcard $(ECO_RTL)/tile_*.sv)) $(ECO_RTL)/score_tile.sv
score_tile_eco_INCLUDE_DIR := $(ECO_RTL)
score_tile_eco_SDC := $(score_tile_SDC)
score_tile_eco_CONFIG := $(score_tile_CONFIG)
score_tile_eco_BUILD := $(BUILD_DIR)/score_tile_eco
score_tile_eco_MACRO_LIBS := $(score_tile_MACRO_LIBS)
score_tile_eco_MACRO_LEFS := $(score_tile_MACRO_LEFS)
score_tile_eco_DONT_USE := $(score_tile_DONT_USE)
score_tile_eco_KEEP_MODULES := $(score_tile_KEEP_MODULES)
score_tile_eco_SCAN_OUTPUTS := $(score_tile_SCAN_OUTPUTS)
score_tile_eco_EQUIV_CONSTANTS := $(score_tile_EQUIV_CONSTANTS)
score_tile_eco_CLOCK_SKEW := $(score_tile_CLOCK_SKEW)

$(eval $(call tool_rules,score_tile_eco))

$(score_tile_eco_SYNTH_STAMP): $(ECO_SRC_DONE)

# Top synthesis, with the frozen top's constraints and settings but the changed tile's
# views, which have the new input rd_correction. The tile's ECO layout writes them.
SCORE_TILE_ECO_VIEW_DIR ?= $(BUILD_DIR)/score_tile_eco/views
ECO_TILE_LIB := $(SCORE_TILE_ECO_VIEW_DIR)/score_tile_slow.lib
ECO_TILE_LEF := $(SCORE_TILE_ECO_VIEW_DIR)/score_tile.lef

# The top is synthesized from the mended copy. ECO_TOP_RTL, the copy without the mend, is
# what the 120 MHz grade's base was laid out from.
ECO_TILE_RTL = $(ECO_RTL)/score_tile.sv $(ECO_RTL)/truss_sram.sv $(wildcard $(ECO_RTL)/tile_*.sv)
ECO_TOP_RTL = $(ECO_RTL)/truss_pkg.sv \
	$(filter-out $(ECO_RTL)/truss_pkg.sv $(ECO_TILE_RTL),$(sort $(wildcard $(ECO_RTL)/*.sv)))
ECO_MEND_TILE_RTL = $(eco_MEND_RTL)/score_tile.sv $(eco_MEND_RTL)/truss_sram.sv $(wildcard $(eco_MEND_RTL)/tile_*.sv)
ECO_MEND_TOP_RTL = $(eco_MEND_RTL)/truss_pkg.sv \
	$(filter-out $(eco_MEND_RTL)/truss_pkg.sv $(ECO_MEND_TILE_RTL),$(sort $(wildcard $(eco_MEND_RTL)/*.sv)))
truss_pos_eco_TOP := truss_pos
truss_pos_eco_RTL = $(ECO_MEND_TOP_RTL)
truss_pos_eco_INCLUDE_DIR := $(eco_MEND_RTL)
truss_pos_eco_SDC := $(truss_pos_SDC)
truss_pos_eco_CONFIG := $(truss_pos_CONFIG)
truss_pos_eco_BUILD := $(BUILD_DIR)/truss_pos_eco
truss_pos_eco_MACRO_LIBS := $(filter-out $(TRUSS_POS_TILE_VIEWS)/%,$(truss_pos_MACRO_LIBS)) $(ECO_TILE_LIB)
truss_pos_eco_MACRO_LEFS := $(filter-out $(TRUSS_POS_TILE_VIEWS)/%,$(truss_pos_MACRO_LEFS)) $(ECO_TILE_LEF)
truss_pos_eco_DONT_USE := $(truss_pos_DONT_USE)
truss_pos_eco_KEEP_MODULES := $(truss_pos_KEEP_MODULES)
truss_pos_eco_SCAN_OUTPUTS := $(truss_pos_SCAN_OUTPUTS)
truss_pos_eco_EQUIV_CONSTANTS := $(truss_pos_EQUIV_CONSTANTS)
truss_pos_eco_EQUIV_CLOCKS := $(truss_pos_EQUIV_CLOCKS)
truss_pos_eco_EQUIV_MULTICLOCK := $(truss_pos_EQUIV_MULTICLOCK)
truss_pos_eco_CLOCK_SKEW := $(truss_pos_CLOCK_SKEW)

$(eval $(call tool_rules,truss_pos_eco))

$(truss_pos_eco_SYNTH_STAMP): $(eco_MEND_DONE) $(ECO_TILE_LIB) $(ECO_TILE_LEF)

# Changed registers
# The registers that the ECO adds, removes, renames or gives new logic, against the
# frozen netlist of each level. The layout scripts copy the logic in front of them.
ECO_CHANGED = $(PYTHON) $(ECO_DIR)/changed_registers.py --liberty $(TOOLS_SC_SLOW_LIB)

$(ECO_BUILD)/changed_registers_score_tile.txt: $(score_tile_NETLIST) $(score_tile_eco_NETLIST) $(ECO_DIR)/changed_registers.py
	$(ECO_CHANGED) --frozen $(score_tile_NETLIST) --eco $(score_tile_eco_NETLIST) -o $@

$(ECO_BUILD)/changed_registers_truss_pos.txt: $(truss_pos_NETLIST) $(truss_pos_eco_NETLIST) $(ECO_DIR)/changed_registers.py
	$(ECO_CHANGED) --frozen $(truss_pos_NETLIST) --eco $(truss_pos_eco_NETLIST) -o $@

score_tile_eco-synth: $(ECO_BUILD)/changed_registers_score_tile.txt
truss_pos_eco-synth: $(ECO_BUILD)/changed_registers_truss_pos.txt
