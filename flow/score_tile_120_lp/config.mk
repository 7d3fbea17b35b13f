# score_tile settings of the 120 MHz grade's low-power revision: the grade tile's, with the
# clock gates' test enables and the read register's gates as its offset

SCORE_TILE_120_LP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SCORE_TILE_120_LP_DIR)/../score_tile_120/config.mk

# Floorplan: scan flops, and every clock gate's test enable on scan_en
export POST_FLOORPLAN_TCL = $(SCORE_TILE_120_LP_DIR)/scan_swap.tcl

# Clock tree: the read register's gates are clocked after their SRAM
export POST_CTS_TCL = $(SCORE_TILE_120_LP_DIR)/post_cts.tcl

# Repair aims 0.05 ns above zero: extracted parasitics took up to 0.06 ns off the flow's
# slack on the tile's input paths to the SRAMs.
export SETUP_SLACK_MARGIN = 0.05
