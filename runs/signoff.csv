name,figure,value
ctg,bench_row_cycles,256
ctg,cell_area_um2,1.47357e+06
ctg,core_area_um2,5.32658e+06
ctg,die_area_um2,5.42475e+06
ctg,excepted_endpoints,1062
ctg,exceptions,12
ctg,hold_slack_ns,0.013599
ctg,max_delays_ns,47
ctg,period_ns,10
ctg,power_mw,289.873
ctg,setup_slack_ns,0.727906
ctg,synth_cells,89492
ctg,timed_endpoints,116542
ctg,wire_length_um,6.50293e+06
ctg_104,bench_row_cycles,256
ctg_104,cell_area_um2,1.47359e+06
ctg_104,core_area_um2,5.32658e+06
ctg_104,die_area_um2,5.42475e+06
ctg_104,excepted_endpoints,1062
ctg_104,exceptions,12
ctg_104,hold_slack_ns,0.031371
ctg_104,max_delays_ns,47
ctg_104,period_ns,9.615
ctg_104,power_mw,297.988
ctg_104,setup_slack_ns,0.342905
ctg_104,synth_cells,89492
ctg_104,timed_endpoints,116542
ctg_104,wire_length_um,6.503e+06
ctg_110,bench_row_cycles,256
ctg_110,cell_area_um2,1.47367e+06
ctg_110,core_area_um2,5.32658e+06
ctg_110,die_area_um2,5.42475e+06
ctg_110,excepted_endpoints,1062
ctg_110,exceptions,12
ctg_110,hold_slack_ns,0.031386
ctg_110,max_delays_ns,47
ctg_110,period_ns,9.091
ctg_110,power_mw,310.173
ctg_110,setup_slack_ns,0.058963
ctg_110,synth_cells,89492
ctg_110,timed_endpoints,116542
ctg_110,wire_length_um,6.50291e+06
ctg_b0,bench_row_cycles,256
ctg_b0,cell_area_um2,1.46176e+06
ctg_b0,core_area_um2,5.32658e+06
ctg_b0,die_area_um2,5.42475e+06
ctg_b0,excepted_endpoints,1062
ctg_b0,exceptions,12
ctg_b0,hold_slack_ns,0.035072
ctg_b0,max_delays_ns,47
ctg_b0,period_ns,10
ctg_b0,power_mw,299.495
ctg_b0,setup_slack_ns,0.753546
ctg_b0,synth_cells,89492
ctg_b0,timed_endpoints,116542
ctg_b0,wire_length_um,6.16599e+06
ctg_b1,bench_row_cycles,256
ctg_b1,cell_area_um2,1.46176e+06
ctg_b1,core_area_um2,5.32658e+06
ctg_b1,die_area_um2,5.42475e+06
ctg_b1,excepted_endpoints,1062
ctg_b1,exceptions,12
ctg_b1,hold_slack_ns,0.036136
ctg_b1,max_delays_ns,47
ctg_b1,period_ns,10
ctg_b1,power_mw,299.5
ctg_b1,setup_slack_ns,0.044118
ctg_b1,synth_cells,89066
ctg_b1,timed_endpoints,116547
ctg_b1,wire_length_um,6.16916e+06
ctg_compact,bench_row_cycles,256
ctg_compact,cell_area_um2,1.43835e+06
ctg_compact,core_area_um2,4.90691e+06
ctg_compact,die_area_um2,5.00115e+06
ctg_compact,excepted_endpoints,1066
ctg_compact,exceptions,12
ctg_compact,hold_slack_ns,0.01137
ctg_compact,max_delays_ns,47
ctg_compact,period_ns,10
ctg_compact,power_mw,296.389
ctg_compact,setup_slack_ns,0.702516
ctg_compact,synth_cells,89492
ctg_compact,timed_endpoints,116544
ctg_compact,wire_length_um,5.99879e+06
