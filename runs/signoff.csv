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
mms_port_eco,bench_line_gbps,100
mms_port_eco,cell_area_um2,7079.81
mms_port_eco,core_area_um2,13272.9
mms_port_eco,die_area_um2,13898.2
mms_port_eco,excepted_endpoints,1460
mms_port_eco,exceptions,44
mms_port_eco,hold_slack_ns,0.008672
mms_port_eco,max_delays_ns,12.08
mms_port_eco,period_ns,0.8
mms_port_eco,power_mw,21.8828
mms_port_eco,setup_slack_ns,0.044627
mms_port_eco,synth_cells,36224
mms_port_eco,timed_endpoints,38729
mms_port_eco,wire_length_um,288273
mms_port_lp,bench_line_gbps,100
mms_port_lp,cell_area_um2,7002.05
mms_port_lp,core_area_um2,13272.9
mms_port_lp,die_area_um2,13898.2
mms_port_lp,excepted_endpoints,1516
mms_port_lp,exceptions,44
mms_port_lp,hold_slack_ns,0.007801
mms_port_lp,max_delays_ns,12.08
mms_port_lp,period_ns,0.8
mms_port_lp,power_mw,17.8753
mms_port_lp,setup_slack_ns,0.033133
mms_port_lp,synth_cells,35763
mms_port_lp,timed_endpoints,38961
mms_port_lp,wire_length_um,274980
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
mms_top_eco,bench_line_gbps,100
mms_top_eco,cell_area_um2,6766.33
mms_top_eco,core_area_um2,88902.4
mms_top_eco,die_area_um2,90209.4
mms_top_eco,excepted_endpoints,91
mms_top_eco,exceptions,18
mms_top_eco,hold_slack_ns,0.006478
mms_top_eco,max_delays_ns,14.8
mms_top_eco,period_ns,0.8
mms_top_eco,power_mw,209.372
mms_top_eco,setup_slack_ns,0.046704
mms_top_eco,synth_cells,36579
mms_top_eco,timed_endpoints,46417
mms_top_eco,wire_length_um,527493
mms_top_lp,bench_line_gbps,100
mms_top_lp,cell_area_um2,6717.65
mms_top_lp,core_area_um2,88902.4
mms_top_lp,die_area_um2,90209.4
mms_top_lp,excepted_endpoints,91
mms_top_lp,exceptions,18
mms_top_lp,hold_slack_ns,0.009727
mms_top_lp,max_delays_ns,14.8
mms_top_lp,period_ns,0.8
mms_top_lp,power_mw,189.419
mms_top_lp,setup_slack_ns,0.024248
mms_top_lp,synth_cells,36181
mms_top_lp,timed_endpoints,46449
mms_top_lp,wire_length_um,522334
