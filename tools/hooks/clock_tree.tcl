# CLOCK TREES
# The builder spends skew on setup slack unless -max_skew bounds it, and
# aims at the register pins' slew only when -max_sink_slew is given. Clock
# gates are not copied: the copies added clock nets across the FIFO and
# lengthened the tree.
clock_tree_synthesis -root_buf $cts_root_cell -buf_list $cts_cells -apply_ndr none \
  -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
