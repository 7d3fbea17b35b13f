# Port budgets after the clock tree
# The constraints count port delays from the tree's mean arrival, which exists only now,
# so they are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(SCORE_TILE_SDC)
repair_timing_helper
detailed_placement
