name,figure,value
cdr_quad,bench_output_latency_cycles,6
cdr_quad,bench_rescan_cycles,4476
cdr_quad,cell_area_um2,494918
cdr_quad,core_area_um2,1.0674e+06
cdr_quad,die_area_um2,1.12242e+06
cdr_quad,excepted_endpoints,4300
cdr_quad,exceptions,8
cdr_quad,hold_slack_ns,-0.00527
cdr_quad,max_delays_ns,7.5
cdr_quad,period_ns,7.5
cdr_quad,power_mw,53.4302
cdr_quad,setup_slack_ns,-1.76677
cdr_quad,synth_cells,31341
cdr_quad,timed_endpoints,13556
cdr_quad,wire_length_um,2.5783e+06
hornby_cdr,bench_output_latency_cycles,6
hornby_cdr,bench_rescan_cycles,4476
hornby_cdr,cell_area_um2,381336
hornby_cdr,core_area_um2,5.28456e+06
hornby_cdr,die_area_um2,5.41356e+06
hornby_cdr,excepted_endpoints,10864
hornby_cdr,exceptions,20
hornby_cdr,hold_slack_ns,0.099615
hornby_cdr,max_delays_ns,35
hornby_cdr,period_ns,7.5
hornby_cdr,power_mw,248.589
hornby_cdr,setup_slack_ns,0.178134
hornby_cdr,synth_cells,15171
hornby_cdr,timed_endpoints,20153
hornby_cdr,wire_length_um,1.32225e+06
