name,figure,value
soe_lane,bench_clustered_turnaround_cycles,918
soe_lane,bench_cycles,69091
soe_lane,bench_descriptor_latency_cycles,7
soe_lane,bench_descriptor_latency_lane0_cycles,5
soe_lane,bench_descriptor_latency_lane1_cycles,6
soe_lane,bench_descriptor_latency_lane2_cycles,7
soe_lane,bench_descriptor_latency_lane3_cycles,5
soe_lane,bench_descriptor_latency_lane4_cycles,6
soe_lane,bench_descriptor_latency_lane5_cycles,7
soe_lane,bench_dropped_first_turnaround_cycles,1057
soe_lane,bench_lane_jobs_turnaround_cycles,788
soe_lane,bench_lane_turnaround_cycles,1001
soe_lane,bench_pair_interval_cycles,256
soe_lane,bench_pair_interval_cycles_array_and_array,256
soe_lane,bench_pair_interval_cycles_array_or_array,256
soe_lane,bench_pair_interval_cycles_bitmap_or_bitmap,256
soe_lane,bench_pair_interval_cycles_run_and_run,256
soe_lane,bench_reg_ack_edges,5
soe_lane,bench_worst_turnaround_cycles,1547
soe_lane,cell_area_um2,14653.7
soe_lane,core_area_um2,36609.9
soe_lane,die_area_um2,37447
soe_lane,excepted_endpoints,0
soe_lane,exceptions,4
soe_lane,hold_slack_ns,0.01867
soe_lane,period_ns,1.176
soe_lane,power_mw,52.7289
soe_lane,setup_slack_ns,0.025065
soe_lane,synth_cells,85708
soe_lane,timed_endpoints,48934
soe_lane,wire_length_um,1.34293e+06
soe_lane_eco,bench_clustered_turnaround_cycles,918
soe_lane_eco,bench_cycles,69091
soe_lane_eco,bench_descriptor_latency_cycles,7
soe_lane_eco,bench_descriptor_latency_lane0_cycles,5
soe_lane_eco,bench_descriptor_latency_lane1_cycles,6
soe_lane_eco,bench_descriptor_latency_lane2_cycles,7
soe_lane_eco,bench_descriptor_latency_lane3_cycles,5
soe_lane_eco,bench_descriptor_latency_lane4_cycles,6
soe_lane_eco,bench_descriptor_latency_lane5_cycles,7
soe_lane_eco,bench_dropped_first_turnaround_cycles,1057
soe_lane_eco,bench_lane_jobs_turnaround_cycles,788
soe_lane_eco,bench_lane_turnaround_cycles,1001
soe_lane_eco,bench_pair_interval_cycles,256
soe_lane_eco,bench_pair_interval_cycles_array_and_array,256
soe_lane_eco,bench_pair_interval_cycles_array_or_array,256
soe_lane_eco,bench_pair_interval_cycles_bitmap_or_bitmap,256
soe_lane_eco,bench_pair_interval_cycles_run_and_run,256
soe_lane_eco,bench_reg_ack_edges,5
soe_lane_eco,bench_worst_turnaround_cycles,1547
soe_lane_eco,cell_area_um2,14714.7
soe_lane_eco,core_area_um2,36609.9
soe_lane_eco,die_area_um2,37447
soe_lane_eco,excepted_endpoints,0
soe_lane_eco,exceptions,4
soe_lane_eco,hold_slack_ns,0.008707
soe_lane_eco,period_ns,1.176
soe_lane_eco,power_mw,52.7466
soe_lane_eco,setup_slack_ns,0.029342
soe_lane_eco,synth_cells,85708
soe_lane_eco,timed_endpoints,48934
soe_lane_eco,wire_length_um,1.34484e+06
soe_top,bench_clustered_turnaround_cycles,918
soe_top,bench_cycles,69091
soe_top,bench_descriptor_latency_cycles,7
soe_top,bench_descriptor_latency_lane0_cycles,5
soe_top,bench_descriptor_latency_lane1_cycles,6
soe_top,bench_descriptor_latency_lane2_cycles,7
soe_top,bench_descriptor_latency_lane3_cycles,5
soe_top,bench_descriptor_latency_lane4_cycles,6
soe_top,bench_descriptor_latency_lane5_cycles,7
soe_top,bench_dropped_first_turnaround_cycles,1057
soe_top,bench_lane_jobs_turnaround_cycles,788
soe_top,bench_lane_turnaround_cycles,1001
soe_top,bench_pair_interval_cycles,256
soe_top,bench_pair_interval_cycles_array_and_array,256
soe_top,bench_pair_interval_cycles_array_or_array,256
soe_top,bench_pair_interval_cycles_bitmap_or_bitmap,256
soe_top,bench_pair_interval_cycles_run_and_run,256
soe_top,bench_reg_ack_edges,5
soe_top,bench_worst_turnaround_cycles,1547
soe_top,cell_area_um2,5231.68
soe_top,core_area_um2,260860
soe_top,die_area_um2,263090
soe_top,excepted_endpoints,2376
soe_top,exceptions,14
soe_top,hold_slack_ns,0.011843
soe_top,max_delays_ns,11.176
soe_top,period_ns,1.176
soe_top,power_mw,328.384
soe_top,setup_slack_ns,0.013232
soe_top,synth_cells,20327
soe_top,timed_endpoints,43165
soe_top,wire_length_um,525137
soe_top_eco,bench_clustered_turnaround_cycles,918
soe_top_eco,bench_cycles,69091
soe_top_eco,bench_descriptor_latency_cycles,7
soe_top_eco,bench_descriptor_latency_lane0_cycles,5
soe_top_eco,bench_descriptor_latency_lane1_cycles,6
soe_top_eco,bench_descriptor_latency_lane2_cycles,7
soe_top_eco,bench_descriptor_latency_lane3_cycles,5
soe_top_eco,bench_descriptor_latency_lane4_cycles,6
soe_top_eco,bench_descriptor_latency_lane5_cycles,7
soe_top_eco,bench_dropped_first_turnaround_cycles,1057
soe_top_eco,bench_lane_jobs_turnaround_cycles,788
soe_top_eco,bench_lane_turnaround_cycles,1001
soe_top_eco,bench_pair_interval_cycles,256
soe_top_eco,bench_pair_interval_cycles_array_and_array,256
soe_top_eco,bench_pair_interval_cycles_array_or_array,256
soe_top_eco,bench_pair_interval_cycles_bitmap_or_bitmap,256
soe_top_eco,bench_pair_interval_cycles_run_and_run,256
soe_top_eco,bench_reg_ack_edges,5
soe_top_eco,bench_worst_turnaround_cycles,1547
soe_top_eco,cell_area_um2,5269.91
soe_top_eco,core_area_um2,260860
soe_top_eco,die_area_um2,263090
soe_top_eco,excepted_endpoints,2376
soe_top_eco,exceptions,14
soe_top_eco,hold_slack_ns,0.006843
soe_top_eco,max_delays_ns,11.176
soe_top_eco,period_ns,1.176
soe_top_eco,power_mw,328.552
soe_top_eco,setup_slack_ns,0.018774
soe_top_eco,synth_cells,20327
soe_top_eco,timed_endpoints,43165
soe_top_eco,wire_length_um,525691
