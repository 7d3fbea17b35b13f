# Clock tree options of the router, as the hook before the clock tree
# The router's tree builder spends skew on data paths unless -max_skew bounds it.
# CTS_ARGS takes the place of the flow's own options, so those are repeated here.
set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -max_skew $::env(CTS_MAX_SKEW)]
