# The floorplan check's read-pin rule alone on one placed tile, with its companion

READ_PINS_DEF ?= $(TILE_120_LP_GP_DEF)
READ_PINS_BUILD := $(BUILD_DIR)/checks/read_pins
READ_PINS_RUN = $(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --level score_tile --only read-pins --def $(1)

# The first multiplexer in the DEF's components whose name needs no escape in sed
READ_PINS_MUX = awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { exit } \
	inside && $$3 == "sg13g2_mux2_1" && $$2 ~ /^[A-Za-z0-9_]+$$/ { print $$2; exit }' $(READ_PINS_DEF)

.PHONY: check-read-pins check-read-pins-fails

check-read-pins:
	$(call READ_PINS_RUN,$(READ_PINS_DEF))

# Damage: that multiplexer's A0 input is taken off its own net and joined to the lower SRAM's
# A_DOUT[5] beside the read register's D pin, and in a second copy to A_DOUT[6] in place of
# the D pin, which a hold mux in front of the read register would give.
check-read-pins-fails: check-read-pins
	rm -rf $(READ_PINS_BUILD) && mkdir -p $(READ_PINS_BUILD)
	$(READ_PINS_MUX) > $(READ_PINS_BUILD)/mux.txt
	test -s $(READ_PINS_BUILD)/mux.txt

	mux=$$(cat $(READ_PINS_BUILD)/mux.txt); \
	sed -E -e '/^NETS/,/^END NETS/s/ \( '"$$mux"' A0 \)//' \
	    -e 's/(\( u_bank\.u_sram_word0\.u_macro A_DOUT\[5\] \))/\1 ( '"$$mux"' A0 )/' \
	    $(READ_PINS_DEF) > $(READ_PINS_BUILD)/second_load.def
	! cmp -s $(READ_PINS_DEF) $(READ_PINS_BUILD)/second_load.def
	@$(call must_fail,$(call READ_PINS_RUN,$(READ_PINS_BUILD)/second_load.def),A_DOUT\[5\] drives 2 pins instead of one)

	mux=$$(cat $(READ_PINS_BUILD)/mux.txt); \
	sed -E -e '/^NETS/,/^END NETS/s/ \( '"$$mux"' A0 \)//' \
	    -e 's/(\( u_bank\.u_sram_word0\.u_macro A_DOUT\[6\] \)) \( \S+ D \)/\1 ( '"$$mux"' A0 )/' \
	    $(READ_PINS_DEF) > $(READ_PINS_BUILD)/mux_load.def
	! cmp -s $(READ_PINS_DEF) $(READ_PINS_BUILD)/mux_load.def
	@mux=$$(cat $(READ_PINS_BUILD)/mux.txt); \
	$(call must_fail,$(call READ_PINS_RUN,$(READ_PINS_BUILD)/mux_load.def),A_DOUT\[6\] drives $$mux A0 (sg13g2_mux2_1) and no flop D pin)
