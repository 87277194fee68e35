name,figure,value
prescot_dsf,bench_sync_stamp_error_ticks,0
prescot_dsf,bench_ts_cycles_per_packet,47
prescot_dsf,cell_area_um2,975322
prescot_dsf,core_area_um2,3.73218e+06
prescot_dsf,die_area_um2,3.82218e+06
prescot_dsf,excepted_endpoints,12
prescot_dsf,exceptions,10
prescot_dsf,hold_slack_ns,0.024257
prescot_dsf,max_delays_ns,8.138
prescot_dsf,period_ns,8.138
prescot_dsf,power_mw,37.7762
prescot_dsf,setup_slack_ns,0.318768
prescot_dsf,synth_cells,42614
prescot_dsf,timed_endpoints,35814
prescot_dsf,wire_length_um,4.02472e+06
