# FLOORPLAN
# The compact derivative holds the same netlist at 65% utilization. Its
# outline is sized for the growth that its first layout measured from the
# floorplan to the finished layout (R28).
set utilization 0.65
set area_growth 1.196
# The finished layout stands between 64.5 and 66%: at 64% the die would
# break the limit of 5.12 mm2.
set utilization_min 0.645
set utilization_max 0.66

# WALL FENCES
# The band of the smaller core would hold about 85% after repair, so units
# whose ports are narrow may leave it for fences in the walls' free rows. A
# column channel fills from the band's edge in the order given here. Each
# list bank's wrapper stands in the row channel of its macros. The subpixel
# unit in the north gap took the vertical tracks of the wall's through nets,
# so that global routing overflowed there (R29), and the FIFO's last rows in
# the channels beside it missed setup by 4 ns on the read mux (R28 trials),
# so both stay in the band.
set wall_density 0.5
set wall_fence_offset 40
set wall_units {
  {north list rows} {u_merge_split.u_list.g_bank[0]}
  {south list rows} {u_merge_split.u_list.g_bank[1]}
}

# PLACEMENT
# Each FIFO row gate's registers stand together. Spread along the row's bit
# columns, they cost the base three tree levels below each gate, and their
# clock nets took 30 to 50% of the tracks on its overflowing global-route
# edges. Weighting the gates' clock nets in global placement brought the
# registers' r.m.s. distance from their centroid from 119 x 93 um to
# 6 x 19 um, where drawing them to a centroid or a tile by hand moved other
# cells far in legalization or overflowed the routes of the FIFO's bit lines.
set group_gate_pattern {u_cand_fifo.*u_row_gate.u_cell}
set group_net_weight 8

# Electrical repair keeps 10% of each capacitance limit in hand. The list
# wrappers' capture registers stand in the row channel, so the read data of
# the macro whose read pins face the band run round it, and one such pin of
# R30 read 6% over its limit on sign-off's extraction where the flow's read
# it within.
set repair_design_options {-cap_margin 10}

# CLOCK TRUNK
# From the pin down the 40 um corridor at the north-east corner, then west
# across the band to the centroid of the clk sinks
set trunk_clock clk
set trunk_cell sky130_fd_sc_hd__clkinv_16
set trunk_pitch 800
set trunk_corridor_inset 20
set trunk_layers met3:met4

# CLOCK TREES
# With the FIFO row gates' registers together, larger leaf clusters took two
# levels off the tree and 0.3 ns off its insertion at CTS.
set cts_cluster_size 48
set cts_cluster_diameter 200

# CLOCK BUDGETS AT SS
# The trunk and the tree below the root share out 4.0 ns of insertion, and
# the skew keeps 0.15 ns of the limit for routing and the other corners.
set trunk_budget 1.3
set below_root_budget 2.7
set insertion_budget 4.0
set skew_budget 0.45
