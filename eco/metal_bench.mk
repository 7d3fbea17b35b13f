# DROPS saturation of the metal revision, in the simulator on RTL

METAL_SRC ?= $(BUILD_DIR)/metal/src
METAL_SATURATION_BUILD = $(BUILD_DIR)/metal_saturation
METAL_SATURATION_DESIGN ?= designs/truss_pos_120.json
METAL_SATURATION_TIMEOUT ?= 120
METAL_SATURATION_FULL_TIMEOUT ?= 600
METAL_SATURATION_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
METAL_SATURATION_MODELS := $(METAL_SATURATION_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(METAL_SATURATION_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(METAL_SATURATION_KIT)/sg13g2_io/verilog/sg13g2_io.v

# $(call METAL_SATURATION_PREPARE,WORK FOLDER,RTL FOLDER) writes files.f and period.txt. The RTL
# files of the grade's design file are taken from RTL FOLDER, and its bench files, less the
# main bench, with the saturation bench from the metal copy.
METAL_SATURATION_PREPARE = $(PYTHON) eco/saturation_files.py --design $(METAL_SATURATION_DESIGN) --rtl-dir $(2) \
	--bench-dir $(METAL_SRC)/tb --out $(1) $(METAL_SATURATION_MODELS)

# $(call METAL_SATURATION_RUN,WORK FOLDER,RTL FOLDER,RUN,TIME LIMIT IN S) passes only when the
# simulation ends normally and its last line is BENCH PASS.
METAL_SATURATION_RUN = { rm -rf $(1) && mkdir -p $(1) && $(call METAL_SATURATION_PREPARE,$(1),$(2)); } || exit 1; \
	SECONDS=0; \
	timeout $(4) $(call simulate_cells,$(1)/files.f,truss_pos_saturation_tb,+test=$(3) +period_ns=$$(cat $(1)/period.txt)) \
	    < /dev/null > $(1)/sim.log 2>&1; status=$$?; \
	grep -E "^ERROR|^\[" $(1)/sim.log | head -20; tail -1 $(1)/sim.log; \
	echo "run $(3) on $(2): $$SECONDS s, log $(1)/sim.log"; \
	if [ $$status -ne 0 ]; then echo "the simulation ended with status $$status"; exit 1; fi; \
	[ "$$(tail -1 $(1)/sim.log)" = "BENCH PASS" ]

.PHONY: check-metal-saturation check-metal-saturation-fails check-metal-saturation-full

check-metal-saturation: metal-src metal-mend-src
	@$(call METAL_SATURATION_RUN,$(METAL_SATURATION_BUILD)/saturation,$(metal_MEND_RTL),saturation,$(METAL_SATURATION_TIMEOUT))

# Damage: the grade's mended RTL, without the metal change, where DROPS wraps to 0x0004 after
# the burst of 20 drops from 0xFFF0.
check-metal-saturation-fails: metal-src metal-mend-src eco-mend-src
	diff -rq $(eco_MEND_RTL) $(metal_MEND_RTL) > /dev/null; test $$? -eq 1
	@$(call must_fail,$(call METAL_SATURATION_RUN,$(METAL_SATURATION_BUILD)/grade,$(eco_MEND_RTL),saturation,$(METAL_SATURATION_TIMEOUT)),DROPS reads 0004 after the burst)

# 65,541 drops from rst_n at one per ev_clk period, 1.33 ms of simulated time. Outside CI.
check-metal-saturation-full: metal-src metal-mend-src
	@$(call METAL_SATURATION_RUN,$(METAL_SATURATION_BUILD)/full,$(metal_MEND_RTL),full,$(METAL_SATURATION_FULL_TIMEOUT))
