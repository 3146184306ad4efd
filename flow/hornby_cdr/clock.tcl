# the partitions are macro sinks whose timing views give their own tree's latency (clock tree path arcs),
# so the builder starts their branches earlier by that much than the column's registers; leaf clusters
# stay at the kit's fanout limit of 8, and dummy loads stay off as in the partition (CTS-0118)
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 250 -branching_point_buffers_distance 250 \
    -macro_clustering_size 4 -apply_ndr none -repair_clock_nets -dont_use_dummy_load
