source flow/settings.tcl
source flow/libraries.tcl

read_db $build/5_route.odb

# FILL
# Decap cells hold only li1 inside, which routing leaves free, so they go in
# after the router, ahead of the plain fill.
set fill_cells {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
filler_placement $fill_cells
check_placement -verbose

# SUPPLIES
global_connect
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $build/6_final.odb
write_def $build/6_final.def
