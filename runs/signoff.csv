name,figure,value
cdr_quad,bench_output_latency_cycles,6
cdr_quad,bench_rescan_cycles,4482
cdr_quad,cell_area_um2,514435
cdr_quad,core_area_um2,1.0674e+06
cdr_quad,die_area_um2,1.12242e+06
cdr_quad,excepted_endpoints,8
cdr_quad,exceptions,7
cdr_quad,hold_slack_ns,0.096167
cdr_quad,max_delays_ns,7.5
cdr_quad,period_ns,7.5
cdr_quad,power_mw,43.0458
cdr_quad,setup_slack_ns,0.108643
cdr_quad,synth_cells,31561
cdr_quad,timed_endpoints,11974
cdr_quad,wire_length_um,2.33853e+06
hornby_cdr,bench_output_latency_cycles,6
hornby_cdr,bench_rescan_cycles,4482
hornby_cdr,cell_area_um2,398257
hornby_cdr,core_area_um2,5.35816e+06
hornby_cdr,die_area_um2,5.56425e+06
hornby_cdr,excepted_endpoints,358
hornby_cdr,exceptions,17
hornby_cdr,hold_slack_ns,0.114773
hornby_cdr,max_delays_ns,7.5
hornby_cdr,period_ns,7.5
hornby_cdr,power_mw,199.867
hornby_cdr,setup_slack_ns,0.308794
hornby_cdr,synth_cells,15699
hornby_cdr,timed_endpoints,17731
hornby_cdr,wire_length_um,1.38618e+06
