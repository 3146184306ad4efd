name,figure,value
cdr_quad,bench_output_latency_cycles,6
cdr_quad,bench_rescan_cycles,4476
cdr_quad,cell_area_um2,520602
cdr_quad,core_area_um2,1.0674e+06
cdr_quad,die_area_um2,1.12242e+06
cdr_quad,excepted_endpoints,4294
cdr_quad,exceptions,8
cdr_quad,hold_slack_ns,0.074271
cdr_quad,max_delays_ns,7.5
cdr_quad,period_ns,7.5
cdr_quad,power_mw,54.3099
cdr_quad,setup_slack_ns,-1.12439
cdr_quad,synth_cells,31341
cdr_quad,timed_endpoints,13553
cdr_quad,wire_length_um,2.63139e+06
hornby_cdr,bench_output_latency_cycles,6
hornby_cdr,bench_rescan_cycles,4476
hornby_cdr,cell_area_um2,387734
hornby_cdr,core_area_um2,5.35816e+06
hornby_cdr,die_area_um2,5.56425e+06
hornby_cdr,excepted_endpoints,10862
hornby_cdr,exceptions,20
hornby_cdr,hold_slack_ns,0.090461
hornby_cdr,max_delays_ns,7.5
hornby_cdr,period_ns,7.5
hornby_cdr,power_mw,252.213
hornby_cdr,setup_slack_ns,-17.9662
hornby_cdr,synth_cells,15171
hornby_cdr,timed_endpoints,20152
hornby_cdr,wire_length_um,1.35445e+06
