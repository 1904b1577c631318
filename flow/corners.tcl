set kit $::env(PDK_ROOT)/sky130A/libs.ref
set build $::env(FLOW_BUILD)
set views $build/views

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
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
# Resistance (kohm/um) and capacitance (pF/um) for sky130A's Calibre rules:
# max with ss, nominal with tt and min with ff, as sign-off pairs them. The
# resistance is the rules' own at minimum width. The capacitance was fitted
# to an extracted route of this block, because the LEF's values give about
# half of it, and a tree built on them read 5.75 ns of insertion and 1.46 ns
# of skew once extracted. Clock wires take the resistance of met3 and met4,
# where the long nets of the tree run.
set wire_rc {
  ss_100C_1v60 {
    met1 {1.665e-3 2.773e-4} met2 {1.665e-3 1.649e-4} met3 {2.322e-4 2.621e-4} met4 {2.322e-4 2.094e-4}
    signal {9.91e-4 2.258e-4} clock {2.322e-4 2.408e-4}
  }
  tt_025C_1v80 {
    met1 {1.238e-3 2.460e-4} met2 {1.238e-3 1.445e-4} met3 {1.709e-4 2.363e-4} met4 {1.709e-4 1.927e-4}
    signal {7.36e-4 2.024e-4} clock {1.709e-4 2.150e-4}
  }
  ff_n40C_1v95 {
    met1 {9.367e-4 2.118e-4} met2 {9.367e-4 1.320e-4} met3 {1.270e-4 2.013e-4} met4 {1.270e-4 1.697e-4}
    signal {5.57e-4 1.770e-4} clock {1.270e-4 1.861e-4}
  }
}
# The fitted values are the ones that extraction confirms, but on the current
# floorplan the repair that they call for overflows global route, so the
# stages still take the LEF's values unless WIRE_ESTIMATES is "fitted".
set wire_estimates lef
if {[info exists ::env(WIRE_ESTIMATES)] && $::env(WIRE_ESTIMATES) ne ""} {
  set wire_estimates $::env(WIRE_ESTIMATES)
}
if {$wire_estimates eq "fitted"} {
  dict for {scene cells} $timing_corners {
    if {[llength $timing_corners] > 2} {
      set scene_options [list -corner $scene]
    }
    set values [dict get $wire_rc $cells]
    foreach layer {met1 met2 met3 met4} {
      lassign [dict get $values $layer] resistance capacitance
      set_layer_rc {*}$scene_options -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach kind {signal clock} {
      lassign [dict get $values $kind] resistance capacitance
      set_wire_rc {*}$scene_options -$kind -resistance $resistance -capacitance $capacitance
    }
  }
} else {
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met4
}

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
