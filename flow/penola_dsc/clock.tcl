# Penola-DSC clock trees
# Both trees share one set-up. Leaves are clusters of at most 8 sinks, since IHP's fanout
# limit binds clock nets too, and long runs get a buffer every 160 um (the least that the
# tree builder takes is 40 rows). Skew is bounded, or the builder spends it on timing and the
# port registers drift from the mean arrival that the port budgets count from.
clock_tree_synthesis \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -max_skew $cts_max_skew \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
