# DESIGN
set design ctg
set site unithd
set row_height 2.72
set site_width 0.46
set line_buffer_macro sky130_sram_1kbyte_1rw1r_32x256_8
set line_buffer_pattern u_line_buffer.*
set cand_list_macro sky130_sram_2kbyte_1rw1r_32x512_8
set cand_list_pattern u_merge_split.*
set tie_cell sky130_fd_sc_hd__conb_1
# and2_0 abutting o21ai_0, buf_1 or clkbuf_1 breaks the deck's npc.2 rule, and
# every one of the first sign-off's 32 markers lay at one of them. The small
# clock gates took 0.65 ns at ss where the RTL's sdlclkp_4 takes 0.42 ns, and
# the tree's gate copies and the repairs chose them.
set dont_use_cells {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2}

# FLOORPLAN
set utilization 0.56
# The utilization is specified to the whole point, so the finished layout
# is held within one point of it.
set utilization_tolerance 0.01
# The outline is sized for the finished cell area: the netlist's area with
# scan and taps, grown by the port and repair buffers, the clock tree and
# the hold buffers. R12 measured a growth of 1.219. On the outline for 1.229,
# the most that the die area goal of 5.45 mm2 allows, the clock tree missed
# its insertion or skew limit at ss in ten of eleven trials, and the one that
# met both used clock-gate copies and missed the utilization band (R17,
# R18). On this outline it met both (R16, R19), and the finished cells grew
# 1.232 times, 56.96%.
set area_growth 1.219
set aspect_ratio 1.4
set core_margin_x 10.12
set core_margin_y 10.88
set macro_halo 4.0
set channel_min 20.0
set margin_pins 4
set channel_base 8.0
set channel_per_pin 0.75
set channel_per_through 0.5
set clock_corridor 40.0
set mouth_depth 20.0
set pin_strip 8.0
set capture_pins {line_buffer dout1 cand_list dout0}
set capture_density 0.5
set channel_density 60
set cell_gaps {south}
set through_density 0
set region_density_limit 0.78
set macro_top_pitch 6.9
set macro_top_offset 0.8
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set pin_layer_west met3
set pin_layer_east met3
set pin_layer_south met2
set pin_layer_north met2
set pins_west {pix_*}
set pins_east {tmpl_*}
set pins_south {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata* hrdata* hreadyout hresp rst_n test_mode scan_en scan_in* scan_out*}
set pins_corner {clk}
set pin_counts {west 805 east 67 south 131 corner 1}
set corner_pin_offset 3.0
set east_pin_step 6
set split_units {u_merge_split}
set regions {
  {south gap} {u_ahb_regs}
  {band, input and lanes} {u_pix_rx g_lane u_lane u_reset_sync}
  {band, line buffers to subpixel} {u_line_buffer u_nms u_cand_fifo u_subpixel}
  {band, merge-split and output} {u_merge_split u_list u_cand_list u_tmpl_tx}
}

# POWER GRID
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap_met4_width 1.6
# Twice the usual pitch: a strap and its stacked vias take about a third of
# the vertical tracks of the gcells they cross, and the band is short of
# them. The rails carry little current, so the IR drop hardly changes.
set strap_met4_pitch 108.56
set strap_met5_width 1.6
set strap_met5_pitch 54.4
set strap_met5_offset 13.6

# PLACEMENT
set place_density 0.62
set scan_chain_domains {
  clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
  hclk {15}
}
set scan_enable scan_en
set tie_separation 5
set port_buffer_cell sky130_fd_sc_hd__buf_4
# Options that a derivative adds to every electrical repair
set repair_design_options {}
set case_ports {scan_en test_mode}

# CLOCK TREES
# The skew bound leaves half of the 0.6 ns allowed for routing and the other
# corners. Inverters join the large buffers because they take about half a
# buffer's delay at ss, which cut the insertion delay from 7.6 to 5.1 ns.
# The smallest inverter slowed the upper levels. A sink slew aim of 0.18 ns
# at ss took the routed skew from 0.63 to 0.51 ns for 0.09 ns more insertion,
# where a skew bound of 0.25 ns cost 0.7 ns of insertion. A FIFO row gate's
# registers lie spread along the row's bit columns, and with the builder's
# own clusters its trees missed 4.5 ns of insertion and 0.6 ns of skew at ss
# in run R14 (4.66 and 0.62 ns). Clusters of up to 32 sinks over 150 um met
# both (4.15 and 0.46 ns). Clock nets get no non-default rule, because the
# double spacing quadrupled the overflow ahead of detailed routing (run R15).
set cts_max_skew 0.3
set cts_max_sink_slew 0.18
set cts_cluster_size 32
set cts_cluster_diameter 150
set cts_root_cell sky130_fd_sc_hd__clkbuf_16
set cts_cells {
  sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_16
}

# GLOBAL ROUTE
set signal_layers met1-met4
set clock_layers met3-met4
# Lighter than the usual 0.45 on met1 and 0.35 on met2: the walls' channels
# are short of vertical tracks, and with those values the same placement
# overflowed twice as much. Met3 and met4 hold no standard-cell pins, and the grid's
# via stacks are taken off their capacity already, so they keep every track:
# with 0.1 the same routes overflowed by one track on 36 edges, against 4.
set layer_adjustments {met1 0.3 met2 0.2 met3 0.0 met4 0.0}

# DERIVATIVES
# A derivative of the block keeps these settings and replaces those that its
# own files set again, in their order.
if {[info exists ::env(FLOW_LEVEL_SETTINGS)]} {
  foreach level_settings $::env(FLOW_LEVEL_SETTINGS) {
    source $level_settings
  }
}
