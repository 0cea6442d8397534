name,figure,value
lss_part,bench_cycles_per_pixel,60.02
lss_part,cell_area_um2,10051.8
lss_part,core_area_um2,14342.1
lss_part,die_area_um2,14976.6
lss_part,excepted_endpoints,16
lss_part,exceptions,4
lss_part,hold_slack_ns,0.006069
lss_part,period_ns,0.714
lss_part,power_mw,54.4033
lss_part,setup_slack_ns,0.017943
lss_part,synth_cells,58549
lss_part,timed_endpoints,41722
lss_part,wire_length_um,289166
