# The kit's strict antenna deck and its standalone DRC runner on a chip GDS, outside sign-off and CI

PYTHON ?= python3
KIT_DRC_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
KIT_DECKS_RUNNER_PYTHON ?= $(or $(PYTHON_EXE),python3)

KIT_DECKS_GDS ?= $(BUILD_DIR)/truss_pos_120_metal/final/truss_pos.gds
KIT_DECKS_TOP ?= truss_pos
KIT_DECKS_OUT ?= $(BUILD_DIR)/kit_decks
KIT_DECKS_MP ?= 4
KIT_DECKS_THREADS ?= 1

# The runner's sg13g2_maximal table (the extra rules in one deck) had no result after 146 minutes
# on the chip, so it is left out unless given minutes here. It then runs alone, with the switches
# that the runner gives it, and is stopped when its time is up.
KIT_DECKS_EXTRA_MINUTES ?= 0

KIT_DECKS_STRICT := $(KIT_DECKS_OUT)/strict_antenna.drc
KIT_DECKS_ANTENNA := $(KIT_DECKS_OUT)/antenna.lyrdb
KIT_DECKS_RUNNER_DIR := $(KIT_DECKS_OUT)/drc
KIT_DECKS_RUNNER := $(KIT_DECKS_RUNNER_DIR)/$(basename $(notdir $(KIT_DECKS_GDS)))_$(KIT_DECKS_TOP)_full.lyrdb
KIT_DECKS_EXTRA := $(KIT_DECKS_OUT)/sg13g2_maximal.lyrdb
KIT_DECKS_REPORTS := $(KIT_DECKS_ANTENNA) $(KIT_DECKS_RUNNER) $(if $(filter-out 0,$(KIT_DECKS_EXTRA_MINUTES)),$(KIT_DECKS_EXTRA))

# $(call KIT_DECKS_TIMED,JOB,COMMAND) runs COMMAND with its log in JOB.log and leaves its wall
# seconds and exit status in JOB.time.
KIT_DECKS_TIMED = start=$$(date +%s); \
	$(2) > $(KIT_DECKS_OUT)/$(1).log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start )) $$status" > $(KIT_DECKS_OUT)/$(1).time

.PHONY: kit-decks kit-decks-summary kit-decks-summary-fails

# Strict copy of the antenna deck
# A diode counts only where it joins the gate's own net below the measured layer. The edit must
# change exactly four lines, or the kit's deck has moved on and the copy would not be strict.
$(KIT_DECKS_STRICT): $(KIT_DRC_DIR)/rule_decks/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(<D)'|" $< > $@.new
	test $$(diff $< $@.new | grep -c '^>') -eq 4 || { echo "kit-decks: the strict edits no longer apply to $<"; exit 1; }
	mv $@.new $@

$(KIT_DECKS_ANTENNA): $(KIT_DECKS_GDS) $(KIT_DECKS_STRICT)
	rm -f $@
	$(call KIT_DECKS_TIMED,antenna,klayout -b -r $(KIT_DECKS_STRICT) -rd input=$(abspath $(KIT_DECKS_GDS)) \
	    -rd topcell=$(KIT_DECKS_TOP) -rd report=$@ -rd threads=$(KIT_DECKS_THREADS)); \
	if [ $$status -ne 0 ]; then rm -f $@; echo "kit-decks: the antenna deck stopped with $$status"; exit 1; fi

# The runner, every table but sg13g2_maximal
# With one part the runner ignores --run_dir, so two parts at least are asked for. It exits 1 on
# any marker, so its report and its log say whether it ran, not its exit status.
$(KIT_DECKS_RUNNER): $(KIT_DECKS_GDS)
	test $(KIT_DECKS_MP) -ge 2 || { echo "kit-decks: KIT_DECKS_MP must be 2 or more"; exit 1; }
	rm -rf $(KIT_DECKS_RUNNER_DIR) && mkdir -p $(KIT_DECKS_RUNNER_DIR)
	$(call KIT_DECKS_TIMED,drc,$(KIT_DECKS_RUNNER_PYTHON) $(KIT_DRC_DIR)/run_drc.py --path=$(abspath $(KIT_DECKS_GDS)) \
	    --topcell=$(KIT_DECKS_TOP) --mp=$(KIT_DECKS_MP) --density_thr=$(KIT_DECKS_THREADS) --no_density \
	    --disable_extra_rules --run_dir=$(KIT_DECKS_RUNNER_DIR)); \
	if grep -q "generated an exception" $(KIT_DECKS_OUT)/drc.log; then \
	    grep "generated an exception" $(KIT_DECKS_OUT)/drc.log; rm -f $@; exit 1; fi; \
	test -f $@ || { echo "kit-decks: the runner wrote no merged report (exit $$status)"; exit 1; }

# sg13g2_maximal alone, bounded in time
$(KIT_DECKS_EXTRA): $(KIT_DECKS_GDS)
	rm -f $@
	$(call KIT_DECKS_TIMED,extra,timeout -k 1m $(KIT_DECKS_EXTRA_MINUTES)m klayout -b -r $(KIT_DRC_DIR)/rule_decks/sg13g2_maximal.drc \
	    -rd input=$(abspath $(KIT_DECKS_GDS)) -rd topcell=$(KIT_DECKS_TOP) -rd report=$@ \
	    -rd threads=$(KIT_DECKS_THREADS) -rd run_mode=deep); \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then echo "kit-decks: sg13g2_maximal stopped after $(KIT_DECKS_EXTRA_MINUTES) minutes"; fi; \
	if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

# Markers are results, not failures. The rule fails only where a deck gave no report.
kit-decks:
	mkdir -p $(KIT_DECKS_OUT)
	status=0; \
	$(MAKE) -k -j 3 $(KIT_DECKS_REPORTS) || status=1; \
	$(MAKE) kit-decks-summary || status=1; \
	exit $$status

KIT_DECKS_SUMMARY = $(PYTHON) scripts/kit_deck_summary.py --gds $(KIT_DECKS_GDS) --top $(KIT_DECKS_TOP) \
	--report "strict antenna deck=$(KIT_DECKS_ANTENNA)" --report "kit runner=$(KIT_DECKS_RUNNER)" \
	--tables $(KIT_DECKS_RUNNER_DIR) \
	$(if $(filter-out 0,$(KIT_DECKS_EXTRA_MINUTES)),--report "sg13g2_maximal=$(KIT_DECKS_EXTRA)")

kit-decks-summary:
	set -o pipefail; { \
	    echo "input: $(KIT_DECKS_GDS), top $(KIT_DECKS_TOP)"; \
	    for job in antenna drc $(if $(filter-out 0,$(KIT_DECKS_EXTRA_MINUTES)),extra); do \
	        if [ -f $(KIT_DECKS_OUT)/$$job.time ]; then \
	            read seconds status < $(KIT_DECKS_OUT)/$$job.time; \
	            echo "$$job: $$seconds s wall, exit $$status"; \
	        fi; \
	    done; \
	    $(if $(filter-out 0,$(KIT_DECKS_EXTRA_MINUTES)),,echo "sg13g2_maximal: left out (KIT_DECKS_EXTRA_MINUTES is 0)";) \
	    $(KIT_DECKS_SUMMARY); \
	} | tee $(KIT_DECKS_OUT)/summary.txt

# Damage: the antenna report cut in half
KIT_DECKS_TRUNCATED := $(KIT_DECKS_OUT)/truncated
kit-decks-summary-fails:
	rm -rf $(KIT_DECKS_TRUNCATED) && mkdir -p $(KIT_DECKS_TRUNCATED)
	$(PYTHON) scripts/kit_deck_summary.py --report "strict antenna deck=$(KIT_DECKS_ANTENNA)" > /dev/null
	head -c $$(( $$(stat -c %s $(KIT_DECKS_ANTENNA)) / 2 )) $(KIT_DECKS_ANTENNA) > $(KIT_DECKS_TRUNCATED)/antenna.lyrdb
	@$(call must_fail,$(PYTHON) scripts/kit_deck_summary.py \
	    --report "strict antenna deck=$(KIT_DECKS_TRUNCATED)/antenna.lyrdb",cannot read)
