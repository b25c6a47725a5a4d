name,figure,value
baalbek_scd,bench_cycles_per_frame,143
baalbek_scd,bench_frame_latency_cycles,620
baalbek_scd,bench_lane_interval_max,584
baalbek_scd,bench_steady_from_ns,4611
baalbek_scd,bench_steady_to_ns,7532
baalbek_scd,cell_area_um2,9133.82
baalbek_scd,core_area_um2,20590
baalbek_scd,die_area_um2,20865.5
baalbek_scd,excepted_endpoints,340
baalbek_scd,exceptions,8
baalbek_scd,hold_slack_ns,0.008783
baalbek_scd,max_delays_ns,0.709
baalbek_scd,period_ns,0.709
baalbek_scd,power_mw,51.4619
baalbek_scd,setup_slack_ns,0.037703
baalbek_scd,synth_cells,61212
baalbek_scd,timed_endpoints,50182
baalbek_scd,wire_length_um,441266
baalbek_scd_eco,bench_cycles_per_frame,143
baalbek_scd_eco,bench_frame_latency_cycles,620
baalbek_scd_eco,bench_lane_interval_max,584
baalbek_scd_eco,bench_steady_from_ns,4611
baalbek_scd_eco,bench_steady_to_ns,7532
baalbek_scd_eco,cell_area_um2,9201.54
baalbek_scd_eco,core_area_um2,20590
baalbek_scd_eco,die_area_um2,20865.5
baalbek_scd_eco,excepted_endpoints,340
baalbek_scd_eco,exceptions,8
baalbek_scd_eco,hold_slack_ns,0.008783
baalbek_scd_eco,max_delays_ns,0.709
baalbek_scd_eco,period_ns,0.709
baalbek_scd_eco,power_mw,50.9582
baalbek_scd_eco,setup_slack_ns,0.026343
baalbek_scd_eco,synth_cells,61358
baalbek_scd_eco,timed_endpoints,50326
baalbek_scd_eco,wire_length_um,453378
baalbek_scd_g1550,bench_cycles_per_frame,143
baalbek_scd_g1550,bench_frame_latency_cycles,620
baalbek_scd_g1550,bench_lane_interval_max,584
baalbek_scd_g1550,bench_steady_from_ns,4305
baalbek_scd_g1550,bench_steady_to_ns,6963
baalbek_scd_g1550,cell_area_um2,9232.83
baalbek_scd_g1550,core_area_um2,20590
baalbek_scd_g1550,die_area_um2,20865.5
baalbek_scd_g1550,excepted_endpoints,340
baalbek_scd_g1550,exceptions,8
baalbek_scd_g1550,hold_slack_ns,0.007751
baalbek_scd_g1550,max_delays_ns,0.645
baalbek_scd_g1550,period_ns,0.645
baalbek_scd_g1550,power_mw,53.0719
baalbek_scd_g1550,setup_slack_ns,0.0093
baalbek_scd_g1550,synth_cells,62909
baalbek_scd_g1550,timed_endpoints,50326
baalbek_scd_g1550,wire_length_um,437687
baalbek_scd_lp,bench_cycles_per_frame,143
baalbek_scd_lp,bench_frame_latency_cycles,620
baalbek_scd_lp,bench_lane_interval_max,584
baalbek_scd_lp,bench_steady_from_ns,4611
baalbek_scd_lp,bench_steady_to_ns,7532
baalbek_scd_lp,cell_area_um2,9103.15
baalbek_scd_lp,core_area_um2,20590
baalbek_scd_lp,die_area_um2,20865.5
baalbek_scd_lp,excepted_endpoints,340
baalbek_scd_lp,exceptions,8
baalbek_scd_lp,hold_slack_ns,0.009134
baalbek_scd_lp,max_delays_ns,0.709
baalbek_scd_lp,period_ns,0.709
baalbek_scd_lp,power_mw,43.9066
baalbek_scd_lp,setup_slack_ns,0.023636
baalbek_scd_lp,synth_cells,58140
baalbek_scd_lp,timed_endpoints,50438
baalbek_scd_lp,wire_length_um,451789
baalbek_scd_lp_eco,bench_cycles_per_frame,143
baalbek_scd_lp_eco,bench_frame_latency_cycles,620
baalbek_scd_lp_eco,bench_lane_interval_max,584
baalbek_scd_lp_eco,bench_steady_from_ns,4611
baalbek_scd_lp_eco,bench_steady_to_ns,7532
baalbek_scd_lp_eco,cell_area_um2,9046.64
baalbek_scd_lp_eco,core_area_um2,20590
baalbek_scd_lp_eco,die_area_um2,20865.5
baalbek_scd_lp_eco,excepted_endpoints,340
baalbek_scd_lp_eco,exceptions,8
baalbek_scd_lp_eco,hold_slack_ns,0.005189
baalbek_scd_lp_eco,max_delays_ns,0.709
baalbek_scd_lp_eco,period_ns,0.709
baalbek_scd_lp_eco,power_mw,43.3371
baalbek_scd_lp_eco,setup_slack_ns,0.029152
baalbek_scd_lp_eco,synth_cells,58095
baalbek_scd_lp_eco,timed_endpoints,50470
baalbek_scd_lp_eco,wire_length_um,449005
baalbek_scd_lp_spare,bench_cycles_per_frame,143
baalbek_scd_lp_spare,bench_frame_latency_cycles,620
baalbek_scd_lp_spare,bench_lane_interval_max,584
baalbek_scd_lp_spare,bench_steady_from_ns,4611
baalbek_scd_lp_spare,bench_steady_to_ns,7532
baalbek_scd_lp_spare,cell_area_um2,9046.64
baalbek_scd_lp_spare,core_area_um2,20590
baalbek_scd_lp_spare,die_area_um2,20865.5
baalbek_scd_lp_spare,excepted_endpoints,340
baalbek_scd_lp_spare,exceptions,8
baalbek_scd_lp_spare,hold_slack_ns,0.00521
baalbek_scd_lp_spare,max_delays_ns,0.709
baalbek_scd_lp_spare,period_ns,0.709
baalbek_scd_lp_spare,power_mw,43.3365
baalbek_scd_lp_spare,setup_slack_ns,0.029152
baalbek_scd_lp_spare,synth_cells,58140
baalbek_scd_lp_spare,timed_endpoints,50466
baalbek_scd_lp_spare,wire_length_um,448797
baalbek_scd_two_lane,bench_cycles_per_frame,284
baalbek_scd_two_lane,bench_frame_latency_cycles,620
baalbek_scd_two_lane,bench_lane_interval_max,584
baalbek_scd_two_lane,bench_steady_from_ns,7876
baalbek_scd_two_lane,bench_steady_to_ns,13696
baalbek_scd_two_lane,cell_area_um2,5276.37
baalbek_scd_two_lane,core_area_um2,11925.3
baalbek_scd_two_lane,die_area_um2,12135.2
baalbek_scd_two_lane,excepted_endpoints,340
baalbek_scd_two_lane,exceptions,8
baalbek_scd_two_lane,hold_slack_ns,0.009309
baalbek_scd_two_lane,max_delays_ns,0.709
baalbek_scd_two_lane,period_ns,0.709
baalbek_scd_two_lane,power_mw,25.8867
baalbek_scd_two_lane,setup_slack_ns,0.02248
baalbek_scd_two_lane,synth_cells,32644
baalbek_scd_two_lane,timed_endpoints,31886
baalbek_scd_two_lane,wire_length_um,226229
