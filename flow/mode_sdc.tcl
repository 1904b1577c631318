source flow/settings.tcl
set timing_corners {ss_100C_1v60 ss_100C_1v60}
source flow/corners.tcl

read_db $build/6_final.odb
set out $build/views_out
file mkdir $out

# CONSTRAINTS OF ONE MODE
# write_sdc flattens what the mode's files source, so the hand-off copy
# stands alone. The copy without set_driving_cell is the one the models use.
set ::clock_tree_built 1
read_sdc $build/views_sdc/ss_100C_1v60/[file tail $::env(MODE_SDC)]
set_propagated_clock [all_clocks]
write_sdc $out/${design}_$::env(MODE_NAME).sdc
