# Tool commands of the flow: synthesis, place and route, equivalence check, simulation

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(TOOLS_DIR)/..)
BUILD_DIR ?= $(PROJECT_ROOT)/build

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

NUM_CORES ?= 4
SYNTH_EFFORT ?= medium
EQUIV_BUDGET_S ?= 1800
SIM_SEED ?= 1

FLOW_HOME ?= /opt/orfs/flow
PLATFORM ?= ihp-sg13g2
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
SIGNOFF_SDC_DIR ?= /opt/signoff

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

TOOLS_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
TOOLS_SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
TOOLS_SC_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Rules for one level. Before the call, a level NAME sets:
#   NAME_RTL            RTL files, package first
#   NAME_SDC            constraints of the flow
#   NAME_CONFIG         the flow's config.mk
#   NAME_BUILD          build folder (an absolute path)
#   NAME_MACRO_LIBS     slow Liberty of macros, read after the cells
#   NAME_MACRO_LEFS     LEF of macros
#   NAME_DONT_USE       cells that synthesis must not pick
#   NAME_KEEP_MODULES   modules kept as levels of the netlist (may be empty)
#   NAME_SCAN_OUTPUTS   ports that stitching drives, left out of the equivalence check
#   NAME_EQUIV_CONSTANTS  inputs held in the equivalence check, as "scan_en: 0" (may be empty)
#   NAME_EQUIV_CLOCKS   clock inputs of the equivalence check (optional; default clk)
#   NAME_EQUIV_MULTICLOCK  1 for a level whose registers run on several clocks or clock
#                       edges (optional); see the equivalence rule
#   NAME_CLOCK_SKEW     bound on the clock tree's skew in ns (optional; the router
#                       otherwise spends skew on data paths). It sets the hook before
#                       the clock tree, clock_tree.tcl, in place of the level's own.
#   NAME_TOP            top module (optional; default NAME), for a level that
#                       synthesizes another revision of a module
#   NAME_INCLUDE_DIR    include folder of the RTL (optional; default rtl/)
#   NAME_LAYOUT_EXTRA   further layout scripts whose content the layout depends on
#                       (optional), for a level that uses another level's hooks
#   NAME_CLOCK_GATING   register clock gates inferred by synthesis (optional), as
#                       "CELL LEAST MOST": the gating cell and the fewest and most register
#                       bits behind one gate. The equivalence check then reads the gates as
#                       enables, by the hints that synthesis writes for them.
#   NAME_CLOCK_GATE_EXCEPT  registers that get no inferred gate (optional)
#   NAME_SYNTH_SDC      constraints that synthesis reads after NAME_SDC and layout does not
#                       (optional)
# and then runs $(eval $(call tool_rules,NAME)).
# The targets are NAME-synth, NAME-equiv, NAME-equiv-fails, NAME-stage-STAGE (a stage of the
# flow: floorplan, place, cts, route, finish, generate_abstract), and the files NAME_NETLIST
# and NAME_RESULTS.
FORCE:
.PHONY: FORCE

define tool_rules
$(1)_TOP ?= $(1)
$(1)_INCLUDE_DIR ?= $(PROJECT_ROOT)/rtl
$(1)_NETLIST := $$($(1)_BUILD)/synth/$$($(1)_TOP).v
$(1)_RESULTS := $$($(1)_BUILD)/orfs/results/$(PLATFORM)/$$($(1)_TOP)/base
$(1)_REPORTS := $$($(1)_BUILD)/orfs/reports/$(PLATFORM)/$$($(1)_TOP)/base
$(1)_LOGS := $$($(1)_BUILD)/orfs/logs/$(PLATFORM)/$$($(1)_TOP)/base

# Stages are redone when the content of their inputs changes, not their dates: each
# stamp holds the inputs' checksums and is rewritten only when one of them differs.
$(1)_SYNTH_STAMP := $$($(1)_BUILD)/stamps/synth.sha256
$(1)_LAYOUT_STAMP := $$($(1)_BUILD)/stamps/layout.sha256
$(1)_LAYOUT_INPUTS = $$($(1)_CONFIG) $$(wildcard $$(dir $$($(1)_CONFIG))*.tcl $$(dir $$($(1)_CONFIG))*.mk \
	$$(dir $$($(1)_CONFIG))*.py $(PROJECT_ROOT)/flow/common/*.tcl $(TOOLS_DIR)/*.tcl) $$($(1)_LAYOUT_EXTRA)

$$($(1)_SYNTH_STAMP): FORCE
	mkdir -p $$(@D)
	{ sha256sum $$($(1)_RTL) $$($(1)_SDC) $$($(1)_SYNTH_SDC) $(TOOLS_DIR)/synth.tcl $$($(1)_MACRO_LIBS) $$($(1)_MACRO_LEFS); \
	  echo "$$($(1)_DONT_USE) $$($(1)_KEEP_MODULES) $$($(1)_CLOCK_GATING) $$($(1)_CLOCK_GATE_EXCEPT)"; } > $$@.new
	cmp -s $$@.new $$@ || mv $$@.new $$@
	rm -f $$@.new

$$($(1)_LAYOUT_STAMP): $$($(1)_NETLIST) FORCE
	mkdir -p $$(@D)
	sha256sum $$($(1)_NETLIST) $$($(1)_SDC) $$($(1)_LAYOUT_INPUTS) > $$@.new
	cmp -s $$@.new $$@ || mv $$@.new $$@
	rm -f $$@.new

$$($(1)_NETLIST): $$($(1)_SYNTH_STAMP)
	rm -rf $$(@D) && mkdir -p $$(@D)
	env DESIGN_NAME=$$($(1)_TOP) SYNTH_OUT_DIR=$$(@D) NUM_CORES=$(NUM_CORES) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    VERILOG_FILES="$$(abspath $$($(1)_RTL))" RTL_INCLUDE_DIR=$$($(1)_INCLUDE_DIR) \
	    SDC_FILE=$$(abspath $$($(1)_SDC)) SYNTH_SDC_FILE="$$(abspath $$($(1)_SYNTH_SDC))" \
	    SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	    SLOW_LIB_FILES="$(TOOLS_SC_SLOW_LIB)" MACRO_SLOW_LIBS="$$($(1)_MACRO_LIBS)" \
	    TECH_LEF=$(TOOLS_TECH_LEF) SC_LEF=$(TOOLS_SC_LEF) MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	    DONT_USE_CELLS="$$($(1)_DONT_USE)" SYNTH_KEEP_MODULES="$$($(1)_KEEP_MODULES)" \
	    SYNTH_CLOCK_GATING="$$($(1)_CLOCK_GATING)" SYNTH_CLOCK_GATE_EXCEPT="$$($(1)_CLOCK_GATE_EXCEPT)" \
	    $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $$(@D)/synth.log 2>&1 || (tail -40 $$(@D)/synth.log; exit 1)
	grep -E "FLOW-04[0-9]|cells|area|slack" $$(@D)/synth.log | head -20

.PHONY: $(1)-synth
$(1)-synth: $$($(1)_NETLIST)

# The flow takes the netlist as it stands: the two files of its synthesis step are
# copies, and make is told with -o not to rebuild them.
$(1)_FLOW = $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$$(abspath $$($(1)_CONFIG)) WORK_HOME=$$($(1)_BUILD)/orfs \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
	SYNTH_NETLIST_FILES=$$($(1)_NETLIST) \
	$$(if $$($(1)_CLOCK_SKEW),CTS_MAX_SKEW=$$($(1)_CLOCK_SKEW) PRE_CTS_TCL=$(TOOLS_DIR)/clock_tree.tcl) \
	-o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

# A changed netlist, constraint or layout script clears every saved stage, since the
# flow itself goes by dates and would keep them.
$$($(1)_RESULTS)/1_2_yosys.v: $$($(1)_LAYOUT_STAMP)
	rm -rf $$($(1)_RESULTS) $$($(1)_LOGS) $$($(1)_REPORTS)
	mkdir -p $$(@D)
	cp $$($(1)_NETLIST) $$@
	cp $$($(1)_SDC) $$(@D)/1_2_yosys.sdc

$(1)-stage-%: $$($(1)_RESULTS)/1_2_yosys.v
	$$($(1)_FLOW) $$*

# DEF of a saved stage, for pictures and early sign-off
$$($(1)_RESULTS)/%.odb.def: $$($(1)_RESULTS)/%.odb
	$$($(1)_FLOW) $$*.odb.def

# Equivalence of the synthesized netlist with the RTL. The checker refuses links and
# inputs in its own folder, so it runs in the real build folder with inputs one below.
# The folder is found when the rule runs, since it may not exist when make starts.
$(1)_EQUIV = $$(realpath $$($(1)_BUILD))/equiv
$(1)_EQUIV_CLOCKS ?= clk

# A multiclock level gets control_rule: off. That rule looks for pulses on clocks and clears,
# and it gives no answer (exit 2) where the golden has several clocks and its registers do
# not pair by name, as at the top. Before that it refuses (exit 3) the res_clk divider's
# clear, NOR(test_mode, reset bypass), which is wired to rst_n through the bypass's test
# input but does not depend on it. Every compare point is still proved with the rule off,
# but glitches on clocks and clears go unseen and crossings are left to sign-off.
.PHONY: $(1)-equiv
$(1)-equiv: $$($(1)_NETLIST)
	rm -rf $$($(1)_EQUIV) && mkdir -p $$($(1)_EQUIV)/in
	$(SYNTH_EXE) ref --top $$($(1)_TOP) --lib $(TOOLS_SC_SLOW_LIB) $$(addprefix --lib ,$$($(1)_MACRO_LIBS)) \
	    $$(addprefix --remove-port ,$$($(1)_SCAN_OUTPUTS)) \
	    --findings $$($(1)_EQUIV)/in/ref.found -o $$($(1)_EQUIV)/in/ref.v \
	    -I $$($(1)_INCLUDE_DIR) $$(abspath $$($(1)_RTL)) > $$($(1)_EQUIV)/ref.log 2>&1 \
	    || (tail -20 $$($(1)_EQUIV)/ref.log; exit 1)
	cp $$($(1)_NETLIST) $$($(1)_EQUIV)/in/net.v
	$$(foreach port,$$($(1)_SCAN_OUTPUTS),sed -i -E -e '1,/;/ s/,\s*$$(port)\b//' \
	    -e 's/^(\s*)output $$(port);/\1wire $$(port);/' $$($(1)_EQUIV)/in/net.v &&) true
	cp -r $$(dir $$($(1)_NETLIST))stages $$($(1)_EQUIV)/in/stages
	$$(if $$($(1)_CLOCK_GATING),cp -r $$(dir $$($(1)_NETLIST))hints $$($(1)_EQUIV)/in/hints)
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$$($(1)_TOP)'" \
	    "verilog_design2_top: '$$($(1)_TOP)'" \
	    "liberty_files: $$(call yaml_list,$(TOOLS_SC_SLOW_LIB) $$($(1)_MACRO_LIBS))" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: $$(call yaml_list,$$($(1)_EQUIV_CLOCKS))" \
	    "constants: {$$($(1)_EQUIV_CONSTANTS)}" \
	    $$(if $$($(1)_EQUIV_MULTICLOCK),"control_rule: off") \
	    $$(if $$($(1)_CLOCK_GATING),"clock_gates: as_enables") \
	    $$(if $$($(1)_CLOCK_GATING),"hints: ['in/hints']","hints: ['in/stages']") \
	    "threads: $(NUM_CORES)" \
	    "budget_wall_s: $(EQUIV_BUDGET_S)" > $$($(1)_EQUIV)/job.yml
	cd $$($(1)_EQUIV) && $(EQUIV_EXE) --config job.yml > equiv.log 2>&1 \
	    || (tail -30 equiv.log; echo "equivalence check of $(1) failed"; exit 1)
	tail -5 $$($(1)_EQUIV)/equiv.log

# The same target on a copy of the netlist whose first nand2 is made a nor2. It passes
# only if the check fails there with a difference, not with no answer. The copy is made
# from the netlist brought up to date here, so the inner make is told not to remake it.
$(1)_EQUIV_FAILS = $$(realpath $$($(1)_BUILD))/equiv_fails
$(1)_DAMAGED = $$($(1)_EQUIV_FAILS)/netlist/$$($(1)_TOP).v

.PHONY: $(1)-equiv-fails
$(1)-equiv-fails: $$($(1)_NETLIST)
	rm -rf $$($(1)_EQUIV_FAILS) && mkdir -p $$($(1)_EQUIV_FAILS)/netlist
	cp -r $$(dir $$($(1)_NETLIST))stages $$($(1)_EQUIV_FAILS)/netlist/stages
	$$(if $$($(1)_CLOCK_GATING),cp -r $$(dir $$($(1)_NETLIST))hints $$($(1)_EQUIV_FAILS)/netlist/hints)
	sed -E '0,/^(\s*)sg13g2_nand2_1 /s//\1sg13g2_nor2_1 /' $$($(1)_NETLIST) > $$($(1)_DAMAGED)
	diff $$($(1)_NETLIST) $$($(1)_DAMAGED) || true
	! cmp -s $$($(1)_NETLIST) $$($(1)_DAMAGED)
	if $$(MAKE) --no-print-directory -o $$($(1)_DAMAGED) $(1)-equiv $(1)_NETLIST=$$($(1)_DAMAGED) \
	    $(1)_EQUIV=$$($(1)_EQUIV_FAILS)/check > $$($(1)_EQUIV_FAILS)/make.log 2>&1; then \
	    echo "$(1)-equiv passed on the damaged netlist"; exit 1; fi
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $$($(1)_EQUIV_FAILS)/check/equiv.log \
	    || (tail -5 $$($(1)_EQUIV_FAILS)/make.log; echo "$(1)-equiv failed without a difference"; exit 1)
	grep -E "suspect|Verdict" $$($(1)_EQUIV_FAILS)/check/equiv.log | head -2
	echo "$(1)-equiv fails on the damaged netlist"
endef

# Equivalence of a netlist that synthesis did not write (a hand-written delta applied to
# another netlist) with level NAME's RTL, by NAME's own rule. The netlist's folder must
# hold the stages that guide the check. $(call equiv_netlist,NAME,NETLIST,FOLDER) must end
# equivalent; $(call equiv_netlist_differs,NAME,NETLIST,FOLDER) passes only where the
# check ends with a difference, not with no answer. FOLDER is emptied first.
equiv_netlist = rm -rf $(3) && mkdir -p $(3) && \
	$(MAKE) --no-print-directory -o $(2) $(1)-equiv $(1)_NETLIST=$(2) $(1)_EQUIV=$$(realpath $(3))/check

equiv_netlist_differs = rm -rf $(3) && mkdir -p $(3) && \
	if $(MAKE) --no-print-directory -o $(2) $(1)-equiv $(1)_NETLIST=$(2) $(1)_EQUIV=$$(realpath $(3))/check \
	    > $(3)/make.log 2>&1; then echo "$(1)-equiv passed on $(2)"; exit 1; fi; \
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(3)/check/equiv.log \
	    || { tail -5 $(3)/make.log; echo "$(1)-equiv failed without a difference"; exit 1; }; \
	grep -E "suspect|Verdict" $(3)/check/equiv.log | head -2; \
	echo "$(1)-equiv fails on $(2)"

# Simulation: $(call simulate,FILE_LIST,TOP,EXTRA) compiles and runs a testbench in four
# states, and fails on an error or a failed assertion.
simulate = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(SIM_SEED) $(3)

# A Tcl script of OpenROAD commands in the router: $(call pnr_script,SCRIPT)
pnr_script = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(1)

# Simulation with the kit's cell models (pads, clock gates, netlists), whose specify
# blocks are left out: $(call simulate_cells,FILE_LIST,TOP,EXTRA)
simulate_cells = $(call simulate,$(1),$(2),-nospecify $(3))
