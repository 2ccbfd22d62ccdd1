# Penola-DSC clock trees

# Both trees come from one call. Leaves are clusters of at most 8 sinks, because IHP's fanout
# limit binds clock nets too.
# No buffer spacing is given on purpose. At one buffer every 160 um the builder needed 22 to 25
# levels to cross half of the strip and reached 3.08 ns of insertion at the slow corner. Left to
# choose its own spacing it builds 9 to 10 levels and about half of that delay (run r05).
# Skew is bounded, or the builder spends it on timing and the port registers drift from the
# mean arrival that the port budgets count from.
clock_trees_bounded $cts_max_skew \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
