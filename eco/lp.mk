# Low-power revision of the 120 MHz grade: the metal revision's copy with the power patch,
# which loads the read register, the depth correction, the preload and the read tags only
# behind a valid read

LP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LP_SRC := $(BUILD_DIR)/lp/src
LP_RTL := $(LP_SRC)/rtl

LP_PATCHES = $(METAL_PATCHES) $(LP_DIR)/lp_rtl.patch
LP_SRC_STAMP := $(BUILD_DIR)/lp/stamps/src.sha256
LP_SRC_DONE := $(LP_SRC)/.patched

$(LP_SRC_STAMP): FORCE
	mkdir -p $(@D)
	{ cd $(PROJECT_ROOT) && find $(ECO_SOURCE_DIRS) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' -print0 \
	      | sort -z | xargs -0 sha256sum && sha256sum $(LP_PATCHES); } > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(LP_SRC_DONE): $(LP_SRC_STAMP)
	rm -rf $(LP_SRC).new && mkdir -p $(LP_SRC).new
	tar -C $(PROJECT_ROOT) --exclude=__pycache__ --exclude='*.pyc' -cf - $(ECO_SOURCE_DIRS) | tar -C $(LP_SRC).new -xf -
	for patch in $(LP_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(LP_SRC).new -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $(LP_SRC).new/.patched
	rm -rf $(LP_SRC) && mv $(LP_SRC).new $(LP_SRC)

.PHONY: lp-src
lp-src: $(LP_SRC_DONE)

$(eval $(call mend_src_rules,lp,$(LP_PATCHES)))

# DROPS saturation on the revision's RTL, with the metal revision's saturation bench. The
# companion that sees the bench fail is the metal revision's, on the grade's RTL.
.PHONY: check-lp-saturation check-lp-saturation-full
check-lp-saturation check-lp-saturation-full: METAL_SATURATION_DESIGN = designs/truss_pos_120_lp.json
check-lp-saturation: lp-src lp-mend-src metal-src
	@$(call METAL_SATURATION_RUN,$(METAL_SATURATION_BUILD)/lp,$(lp_MEND_RTL),saturation,$(METAL_SATURATION_TIMEOUT))

check-lp-saturation-full: lp-src lp-mend-src metal-src
	@$(call METAL_SATURATION_RUN,$(METAL_SATURATION_BUILD)/lp_full,$(lp_MEND_RTL),full,$(METAL_SATURATION_FULL_TIMEOUT))
