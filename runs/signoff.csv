name,figure,value
demod_lane,bench_block_interval_cycles,512
demod_lane,bench_llr_latency_cycles,1089
demod_lane,bench_update_lead_cycles,506
demod_lane,bench_workload_from_ns,122784
demod_lane,bench_workload_to_ns,225181
demod_lane,cell_area_um2,610324
demod_lane,core_area_um2,4.95955e+06
demod_lane,core_aspect,2.00038
demod_lane,die_area_um2,5.01157e+06
demod_lane,excepted_endpoints,350
demod_lane,exceptions,12
demod_lane,hold_slack_ns,0.127949
demod_lane,max_delays_ns,11.1
demod_lane,period_ns,12.5
demod_lane,power_mw,134.941
demod_lane,setup_slack_ns,0.299304
demod_lane,synth_cells,47341
demod_lane,timed_endpoints,44561
demod_lane,wire_length_um,2.51204e+06
demod_lane_85mhz,bench_block_interval_cycles,512
demod_lane_85mhz,bench_llr_latency_cycles,1089
demod_lane_85mhz,bench_update_lead_cycles,506
demod_lane_85mhz,bench_workload_from_ns,121706
demod_lane_85mhz,bench_workload_to_ns,218080
demod_lane_85mhz,cell_area_um2,597537
demod_lane_85mhz,core_area_um2,3.55477e+06
demod_lane_85mhz,core_aspect,1.43378
demod_lane_85mhz,die_area_um2,3.59695e+06
demod_lane_85mhz,excepted_endpoints,334
demod_lane_85mhz,exceptions,12
demod_lane_85mhz,hold_slack_ns,0.118439
demod_lane_85mhz,max_delays_ns,11.1
demod_lane_85mhz,period_ns,11.764
demod_lane_85mhz,power_mw,143.27
demod_lane_85mhz,setup_slack_ns,0.430705
demod_lane_85mhz,synth_cells,47349
demod_lane_85mhz,timed_endpoints,40483
demod_lane_85mhz,wire_length_um,2.3036e+06
demod_lane_compact,bench_block_interval_cycles,512
demod_lane_compact,bench_llr_latency_cycles,1089
demod_lane_compact,bench_update_lead_cycles,506
demod_lane_compact,bench_workload_from_ns,122784
demod_lane_compact,bench_workload_to_ns,225181
demod_lane_compact,cell_area_um2,582340
demod_lane_compact,core_area_um2,3.55477e+06
demod_lane_compact,core_aspect,1.43378
demod_lane_compact,die_area_um2,3.59695e+06
demod_lane_compact,excepted_endpoints,346
demod_lane_compact,exceptions,12
demod_lane_compact,hold_slack_ns,0.128422
demod_lane_compact,max_delays_ns,11.1
demod_lane_compact,period_ns,12.5
demod_lane_compact,power_mw,133.078
demod_lane_compact,setup_slack_ns,0.454706
demod_lane_compact,synth_cells,47349
demod_lane_compact,timed_endpoints,40487
demod_lane_compact,wire_length_um,2.39935e+06
demod_lane_eco1,bench_block_interval_cycles,512
demod_lane_eco1,bench_llr_latency_cycles,1089
demod_lane_eco1,bench_update_lead_cycles,506
demod_lane_eco1,bench_workload_from_ns,122784
demod_lane_eco1,bench_workload_to_ns,225181
demod_lane_eco1,cell_area_um2,589947
demod_lane_eco1,core_area_um2,4.95955e+06
demod_lane_eco1,core_aspect,2.00038
demod_lane_eco1,die_area_um2,5.01157e+06
demod_lane_eco1,excepted_endpoints,350
demod_lane_eco1,exceptions,12
demod_lane_eco1,hold_slack_ns,0.127948
demod_lane_eco1,max_delays_ns,11.1
demod_lane_eco1,period_ns,12.5
demod_lane_eco1,power_mw,134.915
demod_lane_eco1,setup_slack_ns,0.295347
demod_lane_eco1,synth_cells,47349
demod_lane_eco1,timed_endpoints,40493
demod_lane_eco1,wire_length_um,2.49875e+06
demod_lane_eco2,bench_block_interval_cycles,512
demod_lane_eco2,bench_llr_latency_cycles,1089
demod_lane_eco2,bench_update_lead_cycles,506
demod_lane_eco2,bench_workload_from_ns,122784
demod_lane_eco2,bench_workload_to_ns,225181
demod_lane_eco2,cell_area_um2,589877
demod_lane_eco2,core_area_um2,4.95955e+06
demod_lane_eco2,core_aspect,2.00038
demod_lane_eco2,die_area_um2,5.01157e+06
demod_lane_eco2,excepted_endpoints,350
demod_lane_eco2,exceptions,12
demod_lane_eco2,hold_slack_ns,0.127948
demod_lane_eco2,max_delays_ns,11.1
demod_lane_eco2,period_ns,12.5
demod_lane_eco2,power_mw,134.915
demod_lane_eco2,setup_slack_ns,0.295363
demod_lane_eco2,synth_cells,47349
demod_lane_eco2,timed_endpoints,40493
demod_lane_eco2,wire_length_um,2.49876e+06
demod_lane_eco3,bench_block_interval_cycles,512
demod_lane_eco3,bench_llr_latency_cycles,1089
demod_lane_eco3,bench_update_lead_cycles,506
demod_lane_eco3,bench_workload_from_ns,121706
demod_lane_eco3,bench_workload_to_ns,218080
demod_lane_eco3,cell_area_um2,597537
demod_lane_eco3,core_area_um2,3.55477e+06
demod_lane_eco3,core_aspect,1.43378
demod_lane_eco3,die_area_um2,3.59695e+06
demod_lane_eco3,excepted_endpoints,334
demod_lane_eco3,exceptions,12
demod_lane_eco3,hold_slack_ns,0.118439
demod_lane_eco3,max_delays_ns,11.1
demod_lane_eco3,period_ns,11.764
demod_lane_eco3,power_mw,143.272
demod_lane_eco3,setup_slack_ns,0.254882
demod_lane_eco3,synth_cells,47349
demod_lane_eco3,timed_endpoints,40483
demod_lane_eco3,wire_length_um,2.30512e+06
demod_lane_respin,bench_block_interval_cycles,512
demod_lane_respin,bench_llr_latency_cycles,1089
demod_lane_respin,bench_update_lead_cycles,506
demod_lane_respin,bench_workload_from_ns,121706
demod_lane_respin,bench_workload_to_ns,218080
demod_lane_respin,cell_area_um2,589071
demod_lane_respin,core_area_um2,2.95945e+06
demod_lane_respin,core_aspect,1.19366
demod_lane_respin,die_area_um2,2.99746e+06
demod_lane_respin,excepted_endpoints,338
demod_lane_respin,exceptions,12
demod_lane_respin,hold_slack_ns,0.120064
demod_lane_respin,max_delays_ns,11.1
demod_lane_respin,period_ns,11.764
demod_lane_respin,power_mw,141.464
demod_lane_respin,setup_slack_ns,0.269359
demod_lane_respin,synth_cells,47095
demod_lane_respin,timed_endpoints,40481
demod_lane_respin,wire_length_um,2.22935e+06
