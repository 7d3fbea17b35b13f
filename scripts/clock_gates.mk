# Register clock gates of the low-power revision's tile at slow with OCV: the flops behind each
# gate and its enable's setup slack

CLOCK_GATES_RESULTS ?= $(BUILD_DIR)/score_tile_120_lp/orfs/results/$(PLATFORM)/score_tile/base
CLOCK_GATES_SPEF ?= $(BUILD_DIR)/signoff/score_tile_120_lp/parasitics/slow_1p08V_125C.spef
CLOCK_GATES_LIBS ?= $(CLOCK_TILE_LIBS)
# The grade's flows set no setup margin of their own (SETUP_SLACK_MARGIN), so an inferred
# gate's enable is held to zero slack.
CLOCK_GATES_MARGIN ?= 0
CLOCK_GATES_CELL := sg13g2_slgcp_1
# Gates that the RTL instantiates sit in the clock-gate wrappers as u_cell.
CLOCK_GATES_INSTANTIATED := *.u_cell
CLOCK_GATES_WORK := $(CHECKS_BUILD)/clock_gates

# $(call CLOCK_GATES_RUN,RESULTS FOLDER,WORK FOLDER)
CLOCK_GATES_RUN = $(PYTHON) scripts/clock_gates --db $(1)/6_final.odb --sdc $(1)/6_final.sdc \
	--spef $(CLOCK_GATES_SPEF) $(addprefix --lib ,$(CLOCK_GATES_LIBS)) --cell $(CLOCK_GATES_CELL) \
	--instantiated '$(CLOCK_GATES_INSTANTIATED)' --margin $(CLOCK_GATES_MARGIN) \
	--table $(2)/clock_gates --log $(2)/session.log -- $(call pnr_script,scripts/clock_gates.tcl)

# $(call CLOCK_GATES_DAMAGE,SCRIPT,WORK FOLDER) writes a damaged copy of the results.
CLOCK_GATES_DAMAGE = rm -rf $(2) && mkdir -p $(2) && \
	env CLOCK_GATES_DB_IN=$(CLOCK_GATES_RESULTS)/6_final.odb CLOCK_GATES_DB_OUT=$(2)/6_final.odb \
	    CLOCK_GATES_SDC=$(CLOCK_GATES_RESULTS)/6_final.sdc CLOCK_GATES_LIBS="$(CLOCK_GATES_LIBS)" \
	    CLOCK_GATES_CELL=$(CLOCK_GATES_CELL) CLOCK_GATES_INSTANTIATED='$(CLOCK_GATES_INSTANTIATED)' \
	    $(call pnr_script,scripts/$(1)) > $(2)/damage.log 2>&1 || { tail -5 $(2)/damage.log; exit 1; }; \
	cp $(CLOCK_GATES_RESULTS)/6_final.sdc $(2)/

.PHONY: check-clock-gates check-clock-gates-fails check-clock-gates-late-fails check-clock-gates-fanout-fails

check-clock-gates:
	$(call CLOCK_GATES_RUN,$(CLOCK_GATES_RESULTS),$(CLOCK_GATES_WORK))

check-clock-gates-fails: check-clock-gates-late-fails check-clock-gates-fanout-fails

# Bad input: the inferred gate with the least enable slack takes its enable through delay gates,
# with the same parasitics. The check must name that gate.
CLOCK_GATES_LATE := $(CHECKS_BUILD)/clock_gates_late
check-clock-gates-late-fails:
	$(call CLOCK_GATES_DAMAGE,clock_gates_late.tcl,$(CLOCK_GATES_LATE))
	grep "^delayed enable:" $(CLOCK_GATES_LATE)/damage.log
	@gate=$$(sed -n 's/^delayed enable: \(\S*\) .*/\1/p' $(CLOCK_GATES_LATE)/damage.log); \
	$(call must_fail,$(call CLOCK_GATES_RUN,$(CLOCK_GATES_LATE),$(CLOCK_GATES_LATE)/work),inferred gate $$gate has enable slack)

# Bad input: free-running flops joined to the gated clock of the inferred gate with the most
# flops, so that it drives nine, with the same parasitics
CLOCK_GATES_FANOUT := $(CHECKS_BUILD)/clock_gates_fanout
check-clock-gates-fanout-fails:
	$(call CLOCK_GATES_DAMAGE,clock_gates_fanout.tcl,$(CLOCK_GATES_FANOUT))
	grep "^joined clock:" $(CLOCK_GATES_FANOUT)/damage.log
	@gate=$$(sed -n 's/^joined clock: \(\S*\) .*/\1/p' $(CLOCK_GATES_FANOUT)/damage.log); \
	$(call must_fail,$(call CLOCK_GATES_RUN,$(CLOCK_GATES_FANOUT),$(CLOCK_GATES_FANOUT)/work),inferred gate $$gate drives 9 flops)
