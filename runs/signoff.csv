name,figure,value
prescot_dsf,bench_sync_stamp_error_ticks,0
prescot_dsf,bench_ts_cycles_per_packet,47
prescot_dsf,cell_area_um2,985092
prescot_dsf,core_area_um2,3.74383e+06
prescot_dsf,die_area_um2,3.83393e+06
prescot_dsf,excepted_endpoints,20
prescot_dsf,exceptions,10
prescot_dsf,hold_slack_ns,0.039022
prescot_dsf,max_delays_ns,8.138
prescot_dsf,period_ns,8.138
prescot_dsf,power_mw,40.4661
prescot_dsf,setup_slack_ns,0.152502
prescot_dsf,synth_cells,42449
prescot_dsf,timed_endpoints,35794
prescot_dsf,wire_length_um,4.31038e+06
prescot_dsf-1v1,bench_sync_stamp_error_ticks,0
prescot_dsf-1v1,bench_ts_cycles_per_packet,47
prescot_dsf-1v1,cell_area_um2,1.00407e+06
prescot_dsf-1v1,core_area_um2,3.74383e+06
prescot_dsf-1v1,die_area_um2,3.83393e+06
prescot_dsf-1v1,excepted_endpoints,20
prescot_dsf-1v1,exceptions,10
prescot_dsf-1v1,hold_slack_ns,0.039023
prescot_dsf-1v1,max_delays_ns,8.138
prescot_dsf-1v1,period_ns,8.138
prescot_dsf-1v1,power_mw,41.4925
prescot_dsf-1v1,setup_slack_ns,0.110356
prescot_dsf-1v1,synth_cells,43718
prescot_dsf-1v1,timed_endpoints,36244
prescot_dsf-1v1,wire_length_um,4.41523e+06
