name,figure,value
prescot_dsf,bench_sync_stamp_error_ticks,0
prescot_dsf,bench_ts_cycles_per_packet,47
prescot_dsf,cell_area_um2,983285
prescot_dsf,core_area_um2,3.74383e+06
prescot_dsf,die_area_um2,3.83393e+06
prescot_dsf,excepted_endpoints,16
prescot_dsf,exceptions,10
prescot_dsf,hold_slack_ns,0.050445
prescot_dsf,max_delays_ns,8.138
prescot_dsf,period_ns,8.138
prescot_dsf,power_mw,39.5633
prescot_dsf,setup_slack_ns,0.131078
prescot_dsf,synth_cells,42858
prescot_dsf,timed_endpoints,36107
prescot_dsf,wire_length_um,4.23995e+06
