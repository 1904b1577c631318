set kit $::env(PDK_ROOT)/sky130A/libs.ref
set build $::env(FLOW_BUILD)
set views $build/views
source flow/hooks.tcl

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $views/sky130_fd_sc_hd.lef
read_lef $views/$line_buffer_macro.lef
read_lef $views/$cand_list_macro.lef

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views/${line_buffer_macro}_TT_1p8V_25C.lib
read_liberty $views/${cand_list_macro}_TT_1p8V_25C.lib
set_dont_use $dont_use_cells
