# score_tile settings of the 120 MHz grade: the tile's own, with the grade's constraints,
# pins and read-register clocking

SCORE_TILE_120_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SCORE_TILE_120_DIR)/../score_tile/config.mk

# Constraints: the grade's clock, the tile's constraints and the depth correction's input,
# joined into one file by the grade's make rules
export SDC_FILE = $(WORK_HOME)/../constraints.sdc
export SCORE_TILE_SDC = $(SDC_FILE)

# Floorplan: the tile's outline and SRAM places, with rd_correction in the pin window
include $(SCORE_TILE_120_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(SCORE_TILE_120_DIR)/macro_placement.tcl
export POST_MACRO_PLACE_TCL = $(SCORE_TILE_120_DIR)/pin_placement.tcl

# Clock tree: the read registers are clocked after their SRAM
export POST_CTS_TCL = $(SCORE_TILE_120_DIR)/post_cts.tcl

# Placement: spare cell clusters over the lane band after the scan chain
export POST_GLOBAL_PLACE_TCL = $(SCORE_TILE_120_DIR)/global_place.tcl
