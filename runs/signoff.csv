name,figure,value
ctg,bench_row_cycles,256
ctg,cell_area_um2,1.31395e+06
ctg,core_area_um2,4.897e+06
ctg,die_area_um2,4.99115e+06
ctg,excepted_endpoints,1066
ctg,exceptions,12
ctg,hold_slack_ns,-0.275212
ctg,max_delays_ns,47
ctg,period_ns,10
ctg,power_mw,271.675
ctg,setup_slack_ns,-2.21906
ctg,synth_cells,88626
ctg,timed_endpoints,115217
ctg,wire_length_um,6.04259e+06
