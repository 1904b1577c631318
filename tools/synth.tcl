proc setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

# INPUTS
set top [setting SYNTH_TOP ctg]
set sdc [setting SYNTH_SDC constraints/ctg_func.sdc]
set out [setting SYNTH_DIR build/ctg/synth]
set sources [setting SYNTH_RTL ""]

# Without a list from make, take the design's files from design.json in order.
if {$sources eq ""} {
  set channel [open design.json]
  set text [read $channel]
  close $channel
  if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> quoted]} {
    error "no RTL files: set RTL_FILES or list them in design.json"
  }
  set sources [regexp -all -inline {[^\s",]+} $quoted]
}

file mkdir $out
set_thread_count [setting SYNTH_THREADS 4]

# LIBRARIES
# The first Liberty sets the units, so the cells come ahead of the macros.
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set srams $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macros {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro $macros {
  read_liberty $srams/lib/${macro}_TT_1p8V_25C.lib
}

# Wires of the slow corner; without a LEF the estimate falls back to a wire-load model.
read_lef -tech $cells/techlef/sky130_fd_sc_hd__max.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach macro $macros {
  read_lef $srams/lef/$macro.lef
}

# CELLS
# Scan and enable flops stay out, because the layout swaps plain flops for their
# scan twins, and an enable flop's scan twin costs twice the delay.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# REGISTERS
# Every register of the RTL keeps its name and value, so that the register
# comparison and the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top -ignore_assertions {*}$sources

# Units keep their names in the flat netlist, and logic is still optimised across them.
set_keep_hierarchy -all -across

# Clock gates of the RTL stay even where their enable is constant.
link_design
set gates [get_cells -hierarchical -quiet -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4"]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
# Paths between registers are built 5% beyond the layout's derate, which leaves
# room for the scan muxes and for what placement loses.
set_layout_estimate -figures {derate 0.05}
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

# NETLIST
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 -format end > $out/timing.txt
report_checks -path_count 5 >> $out/timing.txt
report_check_types >> $out/timing.txt

report_estimate > $out/estimate.txt

# Cells, flops, cell area and macros of each unit instance, from the names in
# the flat netlist. The slots are counted apart from the rest of merge-split.
set units {u_pix_rx u_lane u_line_buffer u_nms u_cand_fifo u_subpixel u_slot u_cand_list u_list u_merge_split u_tmpl_tx u_ahb_regs}
set area_of {}
foreach lib_cell [get_lib_cells */*] {
  dict set area_of [get_name $lib_cell] [get_property $lib_cell area]
}
set tally {}
set channel [open $out/$top.v]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*(sky130_\w+)\s+\\?(\S+)\s*\(} $line -> master instance]} continue
  set group top
  foreach unit $units {
    if {[regexp "^(.*?(^|\\.)${unit}(\\\[\\d+\\\])?)\\." $instance -> path]} {
      set group $path
      break
    }
  }
  set macro [expr {$master in $macros}]
  set cell [expr {!$macro}]
  set flop [regexp {__(df|dl|sdf|edf|sedf)} $master]
  set cell_area [expr {$macro || ![dict exists $area_of $master] ? 0.0 : [dict get $area_of $master]}]
  foreach key [list $group total] {
    if {![dict exists $tally $key]} {
      dict set tally $key {0 0 0.0 0}
    }
    lassign [dict get $tally $key] cell_count flops used blocks
    dict set tally $key [list [incr cell_count $cell] [incr flops $flop] [expr {$used + $cell_area}] [incr blocks $macro]]
  }
}
close $channel
set report [open $out/cells_by_unit.txt w]
puts $report [format "%-36s %8s %8s %12s %7s" instance cells flops cell_um2 macros]
foreach key [concat [lsort -dictionary [dict keys [dict remove $tally top total]]] top total] {
  if {[dict exists $tally $key]} {
    puts $report [format "%-36s %8d %8d %12.1f %7d" $key {*}[dict get $tally $key]]
  }
}
close $report

# EQUIVALENCE
# The reference and a job to run from the real folder above $out, which must
# not be reached through a link.
write_reference -findings $out/reference.findings $out/reference.v

# An x that the RTL leaves open lets the netlist take any value there.
set golden_x free
set channel [open $out/reference.findings]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $channel

set below [file tail $out]
set job [open $out/equiv.yaml w]
puts $job "input_paths:"
puts $job "  - \['$below/reference.v', '$below/reference.v.boxes'\]"
puts $job "  - \['$below/$top.v', '$below/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
set libraries [list '$cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib']
foreach macro $macros {
  lappend libraries '$srams/lib/${macro}_TT_1p8V_25C.lib'
}
puts $job "liberty_files: \[[join $libraries {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'hclk'\]"
puts $job "control_rule: off"
puts $job "hints: \['$below/stages'\]"
puts $job "report_json: '$below/equiv.json'"
puts $job "log_file: '$below/equiv.log'"
puts $job "threads: [setting SYNTH_THREADS 4]"
puts $job "budget_wall_s: 1800"
close $job
