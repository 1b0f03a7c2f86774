name,figure,value
upwell_grd,bench_row_cycles,8502
upwell_grd,cell_area_um2,810746
upwell_grd,core_area_um2,2.96088e+06
upwell_grd,die_area_um2,3.01492e+06
upwell_grd,excepted_endpoints,10
upwell_grd,exceptions,8
upwell_grd,hold_slack_ns,0.03155
upwell_grd,max_delays_ns,30
upwell_grd,period_ns,10
upwell_grd,power_mw,61.4368
upwell_grd,setup_slack_ns,0.059243
upwell_grd,synth_cells,90712
upwell_grd,timed_endpoints,26096
upwell_grd,wire_length_um,3.85355e+06
upwell_grd_narrow,bench_row_cycles,8502
upwell_grd_narrow,cell_area_um2,794714
upwell_grd_narrow,core_area_um2,2.80347e+06
upwell_grd_narrow,die_area_um2,2.85575e+06
upwell_grd_narrow,excepted_endpoints,10
upwell_grd_narrow,exceptions,8
upwell_grd_narrow,hold_slack_ns,0.050075
upwell_grd_narrow,max_delays_ns,30
upwell_grd_narrow,period_ns,10
upwell_grd_narrow,power_mw,61.099
upwell_grd_narrow,setup_slack_ns,0.01172
upwell_grd_narrow,synth_cells,43735
upwell_grd_narrow,timed_endpoints,25972
upwell_grd_narrow,wire_length_um,3.83824e+06
