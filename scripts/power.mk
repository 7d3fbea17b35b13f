# Workload power of one level by cell class and by register group, from its sign-off power run:
#   make power-breakdown LEVEL=truss_pos_120 [SIGNOFF_DIR=FOLDER] [DEF=FILE] [COMPARE=EARLIER.tsv]

POWER_BUILD := $(BUILD_DIR)/power_breakdown
SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/$(LEVEL)
DEF ?= $($(LEVEL)_RESULTS)/6_final.def
POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py --level $(LEVEL) --def $(DEF)
POWER_BAD = $(POWER_BUILD)/$(LEVEL)_damaged

.PHONY: power-breakdown power-breakdown-fails

power-breakdown:
	@test -n "$(LEVEL)" || { echo "power-breakdown: name the level, as LEVEL=score_tile_120"; exit 1; }
	mkdir -p $(POWER_BUILD)
	$(POWER_BREAKDOWN) --signoff $(SIGNOFF_DIR) --rst $(POWER_BUILD)/$(LEVEL).rst \
	    --tsv $(POWER_BUILD)/$(LEVEL).tsv $(if $(COMPARE),--compare $(COMPARE))

# $(call power_damaged,FILTER) passes the run's instance table through FILTER into a folder that
# links the run's other inputs.
power_damaged = rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/power && \
	ln -s $(abspath $(SIGNOFF_DIR))/report.json $(abspath $(SIGNOFF_DIR))/activity $(POWER_BAD)/ && \
	for file in $(abspath $(SIGNOFF_DIR))/power/*; do \
	    [ "$$(basename "$$file")" = instances.tsv ] || ln -s "$$file" $(POWER_BAD)/power/; \
	done && \
	$(1) < $(SIGNOFF_DIR)/power/instances.tsv > $(POWER_BAD)/power/instances.tsv && \
	! cmp -s $(SIGNOFF_DIR)/power/instances.tsv $(POWER_BAD)/power/instances.tsv
POWER_BAD_RUN = $(POWER_BREAKDOWN) --signoff $(POWER_BAD) --blocks-dir $(dir $(abspath $(SIGNOFF_DIR)))
# the instance with the most power counted at twice its figures
POWER_DOUBLED = awk -F'\t' -v OFS='\t' -v CONVFMT=%.17g \
	'NR == FNR { if (FNR > 1 && $$6 > top) { top = $$6; line = FNR } next } \
	FNR == line { for (field = 3; field <= 6; field++) $$field *= 2 } { print }' $(SIGNOFF_DIR)/power/instances.tsv -

# Damage: the table's last line removed, the same line cut short by two columns, and the
# instance with the most power doubled.
power-breakdown-fails:
	@test -n "$(LEVEL)" || { echo "power-breakdown-fails: name the level, as LEVEL=score_tile_120"; exit 1; }
	$(call power_damaged,sed '$$d')
	@$(call must_fail,$(POWER_BAD_RUN),only in the layout)
	$(call power_damaged,sed '$$s/\t[^\t]*\t[^\t]*$$//')
	@$(call must_fail,$(POWER_BAD_RUN),does not parse)
	$(call power_damaged,$(POWER_DOUBLED))
	@$(call must_fail,$(POWER_BAD_RUN),the breakdown adds up to)
