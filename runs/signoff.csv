name,figure,value
rndv_engine,bench_cycles,4125
rndv_engine,bench_payload_gbps,508.4
rndv_engine,bench_reply_beats_per_cycle_16,1
rndv_engine,bench_reply_beats_per_cycle_crossing,0.834
rndv_engine,bench_single_section_four_indexed_128_gbps,336.7
rndv_engine,bench_single_section_four_indexed_gbps,506.4
rndv_engine,bench_single_section_indexed_gbps,510
rndv_engine,bench_single_section_indexed_leaf_gbps,510.2
rndv_engine,bench_single_section_vector_gbps,510.2
rndv_engine,bench_single_section_vector_unaligned_gbps,408.5
rndv_engine,bench_two_section_four_indexed_128_gbps,505.7
rndv_engine,cell_area_um2,12778.7
rndv_engine,core_area_um2,36604.6
rndv_engine,die_area_um2,38283.6
rndv_engine,excepted_endpoints,5422
rndv_engine,exceptions,16
rndv_engine,hold_slack_ns,0.015963
rndv_engine,max_delays_ns,1.95
rndv_engine,period_ns,1
rndv_engine,power_mw,48.5477
rndv_engine,setup_slack_ns,0.048589
rndv_engine,synth_cells,70444
rndv_engine,timed_endpoints,100303
rndv_engine,wire_length_um,626231
rndv_engine-1g1,bench_cycles,4131
rndv_engine-1g1,bench_payload_gbps,558.5
rndv_engine-1g1,bench_reply_beats_per_cycle_16,1
rndv_engine-1g1,bench_reply_beats_per_cycle_crossing,0.834
rndv_engine-1g1,bench_single_section_four_indexed_128_gbps,370.2
rndv_engine-1g1,bench_single_section_four_indexed_gbps,558
rndv_engine-1g1,bench_single_section_indexed_gbps,560.7
rndv_engine-1g1,bench_single_section_indexed_leaf_gbps,561.1
rndv_engine-1g1,bench_single_section_vector_gbps,561.3
rndv_engine-1g1,bench_single_section_vector_unaligned_gbps,449.3
rndv_engine-1g1,bench_two_section_four_indexed_128_gbps,556.8
rndv_engine-1g1,cell_area_um2,12780.1
rndv_engine-1g1,core_area_um2,36604.6
rndv_engine-1g1,die_area_um2,38283.6
rndv_engine-1g1,excepted_endpoints,5422
rndv_engine-1g1,exceptions,16
rndv_engine-1g1,hold_slack_ns,0.016233
rndv_engine-1g1,max_delays_ns,2.859
rndv_engine-1g1,period_ns,0.909
rndv_engine-1g1,power_mw,50.8432
rndv_engine-1g1,setup_slack_ns,0.02966
rndv_engine-1g1,synth_cells,70363
rndv_engine-1g1,timed_endpoints,100303
rndv_engine-1g1,wire_length_um,625253
rndv_engine-1g1-eco,bench_cycles,4131
rndv_engine-1g1-eco,bench_payload_gbps,558.5
rndv_engine-1g1-eco,bench_reply_beats_per_cycle_16,1
rndv_engine-1g1-eco,bench_reply_beats_per_cycle_crossing,0.834
rndv_engine-1g1-eco,bench_single_section_four_indexed_128_gbps,370.2
rndv_engine-1g1-eco,bench_single_section_four_indexed_gbps,558
rndv_engine-1g1-eco,bench_single_section_indexed_gbps,560.7
rndv_engine-1g1-eco,bench_single_section_indexed_leaf_gbps,561.1
rndv_engine-1g1-eco,bench_single_section_vector_gbps,561.3
rndv_engine-1g1-eco,bench_single_section_vector_unaligned_gbps,449.3
rndv_engine-1g1-eco,bench_two_section_four_indexed_128_gbps,556.8
rndv_engine-1g1-eco,cell_area_um2,12809.3
rndv_engine-1g1-eco,core_area_um2,36604.6
rndv_engine-1g1-eco,die_area_um2,38283.6
rndv_engine-1g1-eco,excepted_endpoints,5450
rndv_engine-1g1-eco,exceptions,16
rndv_engine-1g1-eco,hold_slack_ns,0.016231
rndv_engine-1g1-eco,max_delays_ns,2.859
rndv_engine-1g1-eco,period_ns,0.909
rndv_engine-1g1-eco,power_mw,50.8533
rndv_engine-1g1-eco,setup_slack_ns,0.025013
rndv_engine-1g1-eco,synth_cells,70060
rndv_engine-1g1-eco,timed_endpoints,100317
rndv_engine-1g1-eco,wire_length_um,629973
rndv_engine-eco,bench_cycles,4125
rndv_engine-eco,bench_payload_gbps,508.4
rndv_engine-eco,bench_reply_beats_per_cycle_16,1
rndv_engine-eco,bench_reply_beats_per_cycle_crossing,0.834
rndv_engine-eco,bench_single_section_four_indexed_128_gbps,336.7
rndv_engine-eco,bench_single_section_four_indexed_gbps,506.4
rndv_engine-eco,bench_single_section_indexed_gbps,510
rndv_engine-eco,bench_single_section_indexed_leaf_gbps,510.2
rndv_engine-eco,bench_single_section_vector_gbps,510.2
rndv_engine-eco,bench_single_section_vector_unaligned_gbps,408.5
rndv_engine-eco,bench_two_section_four_indexed_128_gbps,505.7
rndv_engine-eco,cell_area_um2,12812.8
rndv_engine-eco,core_area_um2,36604.6
rndv_engine-eco,die_area_um2,38283.6
rndv_engine-eco,excepted_endpoints,5450
rndv_engine-eco,exceptions,16
rndv_engine-eco,hold_slack_ns,0.01573
rndv_engine-eco,max_delays_ns,1.95
rndv_engine-eco,period_ns,1
rndv_engine-eco,power_mw,48.5608
rndv_engine-eco,setup_slack_ns,0.048596
rndv_engine-eco,synth_cells,70081
rndv_engine-eco,timed_endpoints,100317
rndv_engine-eco,wire_length_um,638716
