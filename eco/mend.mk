# Receiver mend: the soft reset's frame logic reset and one release of every ev_clk reset,
# in a copy of each patched tree
# The ECO's, the metal revision's and the low-power revision's own copies stay as the bases'
# layouts were made from them, so that make still rebuilds the bases that the mend is laid on.
# Each include that makes a copy calls mend_src_rules after its own patch list.

MEND_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
# The release_skew run's bench patch goes with the first mend patch, so that the copy
# before the one release carries it too.
MEND_SPLIT_PATCH := $(MEND_DIR)/receiver_rtl.patch $(MEND_DIR)/release_skew_bench.patch
MEND_PATCH := $(MEND_SPLIT_PATCH) $(MEND_DIR)/receiver_release_rtl.patch

# $(call mend_src_rules,NAME,PATCHES[,MEND PATCHES]) defines NAME_MEND_SRC, NAME_MEND_RTL,
# NAME_MEND_DONE and the target NAME-mend-src: the sources with PATCHES and then the mend.
define mend_src_rules
$(1)_MEND_SRC := $(BUILD_DIR)/$(1)_mend/src
$(1)_MEND_RTL := $(BUILD_DIR)/$(1)_mend/src/rtl
$(1)_MEND_STAMP := $(BUILD_DIR)/$(1)_mend/stamps/src.sha256
$(1)_MEND_DONE := $(BUILD_DIR)/$(1)_mend/src/.patched

$$($(1)_MEND_STAMP): FORCE
	mkdir -p $$(@D)
	{ cd $(PROJECT_ROOT) && find $(ECO_SOURCE_DIRS) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' -print0 \
	      | sort -z | xargs -0 sha256sum && sha256sum $(2) $(or $(3),$(MEND_PATCH)); } > $$@.new
	cmp -s $$@.new $$@ || mv $$@.new $$@
	rm -f $$@.new

$$($(1)_MEND_DONE): $$($(1)_MEND_STAMP)
	rm -rf $$($(1)_MEND_SRC).new && mkdir -p $$($(1)_MEND_SRC).new
	tar -C $(PROJECT_ROOT) --exclude=__pycache__ --exclude='*.pyc' -cf - $(ECO_SOURCE_DIRS) \
	    | tar -C $$($(1)_MEND_SRC).new -xf -
	for patch in $(2) $(or $(3),$(MEND_PATCH)); do \
	    echo "applying $$$$patch"; \
	    patch -d $$($(1)_MEND_SRC).new -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	touch $$($(1)_MEND_SRC).new/.patched
	rm -rf $$($(1)_MEND_SRC) && mv $$($(1)_MEND_SRC).new $$($(1)_MEND_SRC)

.PHONY: $(1)-mend-src
$(1)-mend-src: $$($(1)_MEND_DONE)
endef

.PHONY: mend-src
mend-src: eco-mend-src metal-mend-src lp-mend-src

