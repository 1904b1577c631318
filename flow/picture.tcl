source flow/settings.tcl
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set build $::env(FLOW_BUILD)

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $build/views/sky130_fd_sc_hd.lef
read_lef $build/views/$line_buffer_macro.lef
read_lef $build/views/$cand_list_macro.lef
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
# The routed picture (PICTURE_NETS=1) shows the signal and clock wires too.
set show_nets [expr {[info exists ::env(PICTURE_NETS)] ? "true" : "false"}]
gui::set_display_controls "Nets/*" visible $show_nets
gui::set_display_controls "Misc/Instances/*" visible false
save_image -width 1600 $::env(PICTURE_PNG)
