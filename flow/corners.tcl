set kit $::env(PDK_ROOT)/sky130A/libs.ref
set build $::env(FLOW_BUILD)
set views $build/views
source flow/hooks.tcl

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $views/sky130_fd_sc_hd.lef
read_lef $views/$line_buffer_macro.lef
read_lef $views/$cand_list_macro.lef

# LIBERTY BY CORNER
# The caller names the corners as pairs of scene and cell corner, and a
# single pair gives a plain session. The SRAMs have only their typical
# view, which serves every corner under the wider derate of the constraints.
if {![info exists timing_corners]} {
  set timing_corners {slow ss_100C_1v60 fast ff_n40C_1v95}
}
set scene_options {}
if {[llength $timing_corners] > 2} {
  define_corners {*}[dict keys $timing_corners]
}
dict for {scene cells} $timing_corners {
  if {[llength $timing_corners] > 2} {
    set scene_options [list -corner $scene]
  }
  read_liberty {*}$scene_options $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$cells.lib
  read_liberty {*}$scene_options $views/${line_buffer_macro}_TT_1p8V_25C.lib
  read_liberty {*}$scene_options $views/${cand_list_macro}_TT_1p8V_25C.lib
}

# WIRE ESTIMATES
# The LEF's values stand until the hook replaces them with estimates that
# foretell extraction.
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
flow_hook estimates

# CELLS BARRED FROM THE LAYOUT
set_dont_use $dont_use_cells

# Worst and total slack of setup and hold in each scene.
proc report_scene_slack {} {
  global timing_corners
  foreach scene [dict keys $timing_corners] {
    foreach {side check} {max setup min hold} {
      with_output_to_variable ends {
        report_checks -path_delay $side -scenes $scene -format end -digits 3 \
          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0
      }
      set total 0.0
      foreach {line slack} [regexp -all -inline -line {(-?[0-9.]+) \(VIOLATED\)$} $ends] {
        set total [expr {$total + $slack}]
      }
      with_output_to_variable worst {
        report_checks -path_delay $side -scenes $scene -format end -digits 3 -group_path_count 1
      }
      set slacks [lmap {line slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $worst] {set slack}]
      puts [format "scene %-5s %-5s WNS %7.3f ns  TNS %9.3f ns" $scene $check \
        [tcl::mathfunc::min {*}$slacks] $total]
    }
  }
}

# SINK ARRIVALS
# Each sink's arrival of the rising clock edge is taken midway between its
# early and late values, as the constraints' mean arrival takes it, so the
# derates of the constraints widen neither figure.
proc rising_arrival {clock pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}
