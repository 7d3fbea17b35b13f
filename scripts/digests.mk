# Per-layer digests of the 120 MHz grade's base and the metal revision's mask list

DIGESTS_DIR := $(BUILD_DIR)/digests
DIGESTS_COMMITTED := signoff/base
DIGESTS_RUN = $(PYTHON) scripts/layer_digests.py
DIGEST_TILE_GDS ?= $(BUILD_DIR)/score_tile_120/orfs/results/$(PLATFORM)/score_tile/base/6_final.gds
DIGEST_TOP_GDS ?= $(BUILD_DIR)/truss_pos_120/final/truss_pos.gds
DIGEST_METAL_GDS ?= $(BUILD_DIR)/truss_pos_120_metal/final/truss_pos.gds

.PHONY: digests-120 record-base-digests-120 digests-120-moved mask-list-120

# Built digests of the base
$(DIGESTS_DIR)/score_tile_120.layers: $(DIGEST_TILE_GDS) scripts/layer_digests.py
	mkdir -p $(@D)
	$(DIGESTS_RUN) write $< --top score_tile --output $@

$(DIGESTS_DIR)/truss_pos_120.layers: $(DIGEST_TOP_GDS) scripts/layer_digests.py
	mkdir -p $(@D)
	$(DIGESTS_RUN) write $< --top truss_pos --output $@

digests-120: $(DIGESTS_DIR)/score_tile_120.layers $(DIGESTS_DIR)/truss_pos_120.layers

# Run by hand once the base has passed sign-off, and commit the two files with it.
record-base-digests-120: digests-120
	mkdir -p $(DIGESTS_COMMITTED)
	cp $(DIGESTS_DIR)/score_tile_120.layers $(DIGESTS_DIR)/truss_pos_120.layers $(DIGESTS_COMMITTED)/

# Damage: the chip GDS with the lowest nand2 of the top moved east by one site (0.48 um). The
# digests must differ on exactly the layers that the cell carries. The moved digests can
# stand in for the built ones to show that the rebuilt comparison fails.
DIGESTS_MOVED := $(DIGESTS_DIR)/moved
DIGESTS_MOVED_CELL ?= sg13g2_nand2_1

digests-120-moved:
	rm -rf $(DIGESTS_MOVED) && mkdir -p $(DIGESTS_MOVED)
	$(DIGESTS_RUN) move $(DIGEST_TOP_GDS) $(DIGESTS_MOVED)/truss_pos.gds --top truss_pos \
	    --cell $(DIGESTS_MOVED_CELL) --dx 0.48 --layers $(DIGESTS_MOVED)/expected.txt
	$(DIGESTS_RUN) write $(DIGESTS_MOVED)/truss_pos.gds --top truss_pos --output $(DIGESTS_MOVED)/truss_pos_120.layers
	@$(call must_fail,$(DIGESTS_RUN) compare $(DIGESTS_DIR)/truss_pos_120.layers $(DIGESTS_MOVED)/truss_pos_120.layers \
	    --list $(DIGESTS_MOVED)/differing.txt,layers differ)
	diff $(DIGESTS_MOVED)/expected.txt $(DIGESTS_MOVED)/differing.txt

# Masks that the metal revision changed against the committed base
$(DIGESTS_DIR)/truss_pos_120_metal.layers: $(DIGEST_METAL_GDS) scripts/layer_digests.py
	mkdir -p $(@D)
	$(DIGESTS_RUN) write $< --top truss_pos --output $@

mask-list-120: $(DIGESTS_DIR)/truss_pos_120_metal.layers
	$(DIGESTS_RUN) compare $(DIGESTS_COMMITTED)/truss_pos_120.layers $< \
	    --list $(DIGESTS_DIR)/truss_pos_120_metal.masks; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "mask list: the metal revision changes no layer"; fi; \
	[ $$status -eq 1 ]
