# The base layers of revision B keep the base's floorplan, pins and grid,
# so no floorplan or grid setting is set again here.

# PLACEMENT
# Each FIFO row gate's registers stand together, as in the compact
# derivative, which took three tree levels below each gate off the base's
# tree and the gates' clock nets off its overflowing global-route edges.
set group_gate_pattern {u_cand_fifo.*u_row_gate.u_cell}
set group_net_weight 8

# SPARE CELLS
# One group a grid square of the rows. The pitch is the square whose area
# is the rows' 2.56 mm2 shared among 96 groups (1.5% of the netlist's 89,492
# cells in groups of 14). A group also holds one large buffer, because a
# changed net can run across the band: with small cells alone, the first
# metal-only change needed eight hops at up to 1 ns each and missed setup
# by 6.1 ns. The walls' channels are narrower than a pitch, so
# each square that holds at least a tenth of its area in rows gets a group
# at the centre of its rows, which puts groups along the channels too.
set spare_pitch 163
set spare_offset {0 0}
set spare_min_rows 0.1
set spare_cells {
  nand2 sky130_fd_sc_hd__nand2_1
  nor2 sky130_fd_sc_hd__nor2_1
  and2 sky130_fd_sc_hd__and2_1
  or2 sky130_fd_sc_hd__or2_1
  inv sky130_fd_sc_hd__inv_1
  buf sky130_fd_sc_hd__buf_1
  buf8 sky130_fd_sc_hd__buf_8
  mux2 sky130_fd_sc_hd__mux2_1
  xor2 sky130_fd_sc_hd__xor2_1
  xnor2 sky130_fd_sc_hd__xnor2_1
  aoi21 sky130_fd_sc_hd__a21oi_1
  oai21 sky130_fd_sc_hd__o21ai_1
}
# The scan flop with reset of the design's own reset registers
set spare_flop sky130_fd_sc_hd__sdfrtp_1
set spare_flops 2
# Every group holds its two flops. Flops only where a square holds a leaf
# cluster's worth of clk sinks (48) kept the tree's skew from moving with
# the grid, but the finished mean arrival then lay 0.205 ns after A0's at
# ss, and 0.059 ns before it with flops in every group.
set spare_flop_sinks 0
set spare_clock clk
set spare_report spares.rst

# CLOCK TRUNK
# The base's path from the pin to the sinks' centroid is about 2,500 um. A
# pitch of 900 um keeps it at three steps, four inverters, for any path
# from 1,800 to 2,700 um, where the derivative's 800 um would give six.
set trunk_clock clk
set trunk_cell sky130_fd_sc_hd__clkinv_16
set trunk_pitch 900
set trunk_corridor_inset 20
set trunk_layers met3:met4

# CLOCK TREES
set cts_cluster_size 48
set cts_cluster_diameter 200

# CLOCK BUDGETS AT SS
# From the first B0 layout at CTS, on placement estimates: 1.245 ns to the
# root, 2.719 ns below it, 3.964 ns insertion and 0.249 ns skew. From CTS to
# the finished layout the derivative's trunk grew 0.122 ns and its tree
# below the root 0.144 ns, so the budgets are the trial's figures with that
# growth, rounded up to 50 ps. Skew keeps its aim of 0.45 ns.
set trunk_budget 1.4
set below_root_budget 2.9
set insertion_budget 4.3
set skew_budget 0.45

# MEAN CLOCK ARRIVAL
# The chip's clock spine is balanced to A0's mean clk arrival from its
# clock report, from which every port budget counts.
set clock_mean_reference {
  clk {ss_100C_1v60 3.913 tt_025C_1v80 2.185 ff_n40C_1v95 1.465}
}
set clock_mean_tolerance 0.1

# HOLD MARGINS
# A metal-only change can add no hold buffer outside the spares, so hold is
# repaired with more margin than the base's 0.05, 0.05 and 0.03 ns after
# the tree, on the global routes and on the extracted wires.
set level_hold_margins {cts 0.08 groute 0.08 routed 0.06}
