name,figure,value
mms_port,bench_line_gbps,100
mms_port,cell_area_um2,7082
mms_port,core_area_um2,13272.9
mms_port,die_area_um2,13898.2
mms_port,excepted_endpoints,1484
mms_port,exceptions,44
mms_port,hold_slack_ns,0.008672
mms_port,max_delays_ns,12.08
mms_port,period_ns,0.8
mms_port,power_mw,21.8957
mms_port,setup_slack_ns,0.044632
mms_port,synth_cells,35849
mms_port,timed_endpoints,38755
mms_port,wire_length_um,288249
mms_top,bench_line_gbps,100
mms_top,cell_area_um2,6766.33
mms_top,core_area_um2,88902.4
mms_top,die_area_um2,90209.4
mms_top,excepted_endpoints,91
mms_top,exceptions,18
mms_top,hold_slack_ns,0.010776
mms_top,max_delays_ns,14.8
mms_top,period_ns,0.8
mms_top,power_mw,209.372
mms_top,setup_slack_ns,0.046704
mms_top,synth_cells,36579
mms_top,timed_endpoints,46417
mms_top,wire_length_um,527493
