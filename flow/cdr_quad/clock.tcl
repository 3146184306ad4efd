# the kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks, and the trunk
# gets a buffer every 250 um along the strip; dummy loads stay off, since with two corners loaded the
# builder finds no layout for them (CTS-0118)
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 250 -branching_point_buffers_distance 250 \
    -apply_ndr none -repair_clock_nets -dont_use_dummy_load
