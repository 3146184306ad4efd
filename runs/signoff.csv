name,figure,value
cdr_quad,bench_output_latency_cycles,6
cdr_quad,bench_rescan_cycles,4934
cdr_quad,cell_area_um2,508634
cdr_quad,core_area_um2,1.04713e+06
cdr_quad,die_area_um2,1.10117e+06
cdr_quad,excepted_endpoints,8
cdr_quad,exceptions,7
cdr_quad,hold_slack_ns,0.09763
cdr_quad,max_delays_ns,7.5
cdr_quad,period_ns,7.5
cdr_quad,power_mw,41.8151
cdr_quad,setup_slack_ns,0.21406
cdr_quad,synth_cells,31507
cdr_quad,timed_endpoints,11974
cdr_quad,wire_length_um,2.28359e+06
hornby_cdr,bench_output_latency_cycles,6
hornby_cdr,bench_rescan_cycles,4949
hornby_cdr,bench_slow_seed_error_pct,0.024
hornby_cdr,cell_area_um2,489476
hornby_cdr,core_area_um2,5.35816e+06
hornby_cdr,die_area_um2,5.56425e+06
hornby_cdr,excepted_endpoints,370
hornby_cdr,exceptions,17
hornby_cdr,hold_slack_ns,0.089555
hornby_cdr,max_delays_ns,7.5
hornby_cdr,period_ns,7.5
hornby_cdr,power_mw,200.522
hornby_cdr,setup_slack_ns,0.367568
hornby_cdr,synth_cells,21602
hornby_cdr,timed_endpoints,20231
hornby_cdr,wire_length_um,1.67739e+06
