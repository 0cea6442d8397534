name,figure,value
lss_part,bench_cycles_per_pixel,64.05
lss_part,cell_area_um2,9704.9
lss_part,core_area_um2,14071.4
lss_part,die_area_um2,14696.6
lss_part,excepted_endpoints,16
lss_part,exceptions,4
lss_part,hold_slack_ns,0.003097
lss_part,period_ns,0.714
lss_part,power_mw,51.0153
lss_part,setup_slack_ns,0.013819
lss_part,synth_cells,57148
lss_part,timed_endpoints,40634
lss_part,wire_length_um,284868
