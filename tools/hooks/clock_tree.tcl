# CLOCK TREES
# The builder spends skew on setup slack unless -max_skew bounds it, and
# aims at the register pins' slew only when -max_sink_slew is given. Copies
# of the clock gates stand among their registers, so that a large gated
# group needs no deep tree of its own below its gate.
clock_tree_synthesis -root_buf $cts_root_cell -buf_list $cts_cells -apply_ndr none \
  -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew -clone_clock_gates
