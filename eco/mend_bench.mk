# Drop sweep of the soft_reset run and the release_skew run, in the simulator on the mended and
# unmended RTL

MEND_BENCH_BUILD = $(BUILD_DIR)/mend_bench
MEND_BENCH_TIMEOUT ?= 120
MEND_BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MEND_BENCH_MODELS := $(MEND_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(MEND_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(MEND_BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v

# $(call MEND_BENCH_RUN,WORK FOLDER,DESIGN FILE,RTL FOLDER) runs the design file's soft_reset
# run, with its bench, on the RTL files of RTL FOLDER. A file of the design that RTL FOLDER
# lacks is left out and named, because the unmended copies have no event-side reset
# synchronizer; a mended copy without it fails to compile. The run passes only when the
# simulation ends normally and its last line is BENCH PASS.
MEND_BENCH_RUN = { rm -rf $(1) && mkdir -p $(1) && \
	$(PYTHON) scripts/gate_rule_files.py --design $(2) --rtl-dir $(3) --out $(1) $(MEND_BENCH_MODELS) && \
	while read -r file; do \
	    if [ -e "$$file" ]; then echo "$$file"; else echo "left out: $$file" >&2; fi; \
	done < $(1)/files.f > $(1)/present.f && \
	grep '^+test=soft_reset ' $(1)/runs.txt > $(1)/run.txt && [ "$$(wc -l < $(1)/run.txt)" -eq 1 ]; } || exit 1; \
	SECONDS=0; \
	timeout $(MEND_BENCH_TIMEOUT) $(call simulate_cells,$(1)/present.f,truss_pos_tb,$$(cat $(1)/run.txt)) \
	    < /dev/null > $(1)/sim.log 2>&1; status=$$?; \
	grep "^ERROR" $(1)/sim.log | head -20; tail -1 $(1)/sim.log; \
	echo "soft_reset run of $(2) on $(3): $$SECONDS s, log $(1)/sim.log"; \
	if [ $$status -ne 0 ]; then echo "the simulation ended with status $$status"; exit 1; fi; \
	[ "$$(tail -1 $(1)/sim.log)" = "BENCH PASS" ]

MEND_BENCH_MESSAGE := ev_clk cycles before S not counted

.PHONY: bench-mend-fails bench-mend-soft-reset

# The mended bench on the unmended ECO RTL at both clock periods. There a dropped frame whose
# ev_frame falls within about two ev_clk cycles before edge S is never counted.
bench-mend-fails: eco-src eco-mend-src
	diff -rq $(ECO_RTL) $(eco_MEND_RTL) > /dev/null; test $$? -eq 1
	@$(call must_fail,$(call MEND_BENCH_RUN,$(MEND_BENCH_BUILD)/unmended_105,designs/truss_pos_eco.json,$(ECO_RTL)),$(MEND_BENCH_MESSAGE))
	@$(call must_fail,$(call MEND_BENCH_RUN,$(MEND_BENCH_BUILD)/unmended_120,designs/truss_pos_120.json,$(ECO_RTL)),$(MEND_BENCH_MESSAGE))

# Each mended copy with its own design file: the ECO's at 105 MHz and at the grade's 120 MHz,
# the metal revision's and the low-power revision's
bench-mend-soft-reset: mend-src
	@$(call MEND_BENCH_RUN,$(MEND_BENCH_BUILD)/eco_105,designs/truss_pos_eco.json,$(eco_MEND_RTL))
	@$(call MEND_BENCH_RUN,$(MEND_BENCH_BUILD)/eco_120,designs/truss_pos_120.json,$(eco_MEND_RTL))
	@$(call MEND_BENCH_RUN,$(MEND_BENCH_BUILD)/metal,designs/truss_pos_120_metal.json,$(metal_MEND_RTL))
	@$(call MEND_BENCH_RUN,$(MEND_BENCH_BUILD)/lp,designs/truss_pos_120_lp.json,$(lp_MEND_RTL))

# Release windows with one ev_clk synchronizer's first stage held over edge 1 (the bench's
# release_skew run), in the simulator on the mended and split RTL. The run is left out of the
# design files, because the hold module names RTL registers and sign-off runs the bench on
# netlists too.
RELEASE_SKEW_BUILD = $(BUILD_DIR)/release_skew
RELEASE_SKEW_TIMEOUT ?= 120

# $(call RELEASE_SKEW_RUN,WORK FOLDER,DESIGN FILE,RTL FOLDER,BENCH FOLDER) runs release_skew
# with the design file's bench, the hold module from BENCH FOLDER and the RTL files of RTL
# FOLDER, leaving out and naming a file of the design that RTL FOLDER lacks, as
# MEND_BENCH_RUN does. The run takes the soft_reset run's tables, cases and clock period. It
# passes only when the simulation ends normally and its last line is BENCH PASS.
RELEASE_SKEW_RUN = { rm -rf $(1) && mkdir -p $(1) && test -f $(4)/release_skew_hold.sv && \
	$(PYTHON) scripts/gate_rule_files.py --design $(2) --rtl-dir $(3) --out $(1) $(MEND_BENCH_MODELS) \
	    $(4)/release_skew_hold.sv && \
	while read -r file; do \
	    if [ -e "$$file" ]; then echo "$$file"; else echo "left out: $$file" >&2; fi; \
	done < $(1)/files.f > $(1)/present.f && \
	sed -n 's/^+test=soft_reset /+test=release_skew /p' $(1)/runs.txt > $(1)/run.txt && \
	[ "$$(wc -l < $(1)/run.txt)" -eq 1 ]; } || exit 1; \
	SECONDS=0; \
	timeout $(RELEASE_SKEW_TIMEOUT) $(call simulate_cells,$(1)/present.f,truss_pos_tb,$$(cat $(1)/run.txt)) \
	    < /dev/null > $(1)/sim.log 2>&1; status=$$?; \
	grep -E "^ERROR|held over edge 1: ev_ready" $(1)/sim.log | head -30; tail -1 $(1)/sim.log; \
	echo "release_skew run of $(2) on $(3): $$SECONDS s, log $(1)/sim.log"; \
	if [ $$status -ne 0 ]; then echo "the simulation ended with status $$status"; exit 1; fi; \
	[ "$$(tail -1 $(1)/sim.log)" = "BENCH PASS" ]

RELEASE_SKEW_MESSAGE := the frame from the falling edge after E gave no result
RELEASE_SKEW_EARLY_MESSAGE := the frame from the falling edge before E was counted

.PHONY: bench-release-skew bench-release-skew-fails

# Each mended copy with its own design file, the ECO's at 105 MHz and at the grade's 120 MHz
bench-release-skew: mend-src
	@$(call RELEASE_SKEW_RUN,$(RELEASE_SKEW_BUILD)/eco_105,designs/truss_pos_eco.json,$(eco_MEND_RTL),$(eco_MEND_SRC)/tb)
	@$(call RELEASE_SKEW_RUN,$(RELEASE_SKEW_BUILD)/eco_120,designs/truss_pos_120.json,$(eco_MEND_RTL),$(eco_MEND_SRC)/tb)
	@$(call RELEASE_SKEW_RUN,$(RELEASE_SKEW_BUILD)/metal,designs/truss_pos_120_metal.json,$(metal_MEND_RTL),$(metal_MEND_SRC)/tb)
	@$(call RELEASE_SKEW_RUN,$(RELEASE_SKEW_BUILD)/lp,designs/truss_pos_120_lp.json,$(lp_MEND_RTL),$(lp_MEND_SRC)/tb)

# The ECO's mended bench on the split copy's RTL at both clock periods. There the frame logic
# and the write side leave reset one edge apart when either first stage misses edge 1: a frame
# that the window accepts is lost with the frame logic's stage held, and one that starts before
# ev_ready rises is counted with the write side's. The run must fail with the first and also
# show the second.
bench-release-skew-fails: eco-mend-src eco_split-mend-src
	diff -rq $(eco_split_MEND_RTL) $(eco_MEND_RTL) > /dev/null; test $$? -eq 1
	diff -r $(eco_split_MEND_SRC)/tb $(eco_MEND_SRC)/tb
	@$(call must_fail,$(call RELEASE_SKEW_RUN,$(RELEASE_SKEW_BUILD)/split_105,designs/truss_pos_eco.json,$(eco_split_MEND_RTL),$(eco_MEND_SRC)/tb),$(RELEASE_SKEW_MESSAGE))
	grep -q "$(RELEASE_SKEW_EARLY_MESSAGE)" $(RELEASE_SKEW_BUILD)/split_105/sim.log
	@$(call must_fail,$(call RELEASE_SKEW_RUN,$(RELEASE_SKEW_BUILD)/split_120,designs/truss_pos_120.json,$(eco_split_MEND_RTL),$(eco_MEND_SRC)/tb),$(RELEASE_SKEW_MESSAGE))
	grep -q "$(RELEASE_SKEW_EARLY_MESSAGE)" $(RELEASE_SKEW_BUILD)/split_120/sim.log
