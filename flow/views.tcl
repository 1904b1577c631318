source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner $corner]
source flow/corners.tcl

read_db $build/6_final.odb
set out $build/views_out
file mkdir $out

# PARASITICS
# sky130A's Calibre-fitted rules: max with ss, nominal with tt and min with
# ff, as sign-off pairs them.
set rules_by_corner {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules_by_corner $corner].calibre
extract_parasitics -ext_model_file $rules
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

# CONSTRAINTS FOR THE MODEL
# The model takes a copy of the constraints without set_driving_cell,
# which would otherwise count the clock port's driver into every arc. Every
# file beside the one named is copied, for those that it sources. The copies
# stay out of the hand-off folder, because they source the sign-off
# installation's helper.
set model_sdc_dir $build/views_sdc/$corner
file mkdir $model_sdc_dir
foreach source [glob -directory [file dirname $::env(FLOW_SDC)] *.sdc] {
  set file [open $source]
  set text [read $file]
  close $file
  regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
  set file [open $model_sdc_dir/[file tail $source] w]
  puts -nonewline $file $text
  close $file
}
set ::clock_tree_built 1
read_sdc $model_sdc_dir/[file tail $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ABSTRACT, NETLIST AND CONSTRAINTS
# These do not change with the corner, so the slow session writes them.
if {$corner eq "ss_100C_1v60"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} \
    $out/$design.v
  write_sdc $out/${design}_func.sdc
}
