name,figure,value
rndv_engine,bench_cycles,4125
rndv_engine,bench_payload_gbps,508.4
rndv_engine,bench_reply_beats_per_cycle_16,1
rndv_engine,bench_reply_beats_per_cycle_crossing,0.834
rndv_engine,bench_single_section_four_indexed_128_gbps,335.5
rndv_engine,bench_single_section_four_indexed_gbps,506.8
rndv_engine,bench_single_section_indexed_gbps,510
rndv_engine,bench_single_section_indexed_leaf_gbps,510.2
rndv_engine,bench_single_section_vector_gbps,510.3
rndv_engine,bench_single_section_vector_unaligned_gbps,408.3
rndv_engine,bench_two_section_four_indexed_128_gbps,506.7
rndv_engine,cell_area_um2,12758.8
rndv_engine,core_area_um2,36604.6
rndv_engine,die_area_um2,38283.6
rndv_engine,excepted_endpoints,5422
rndv_engine,exceptions,16
rndv_engine,hold_slack_ns,0.014016
rndv_engine,max_delays_ns,1.95
rndv_engine,period_ns,1
rndv_engine,power_mw,49.2408
rndv_engine,setup_slack_ns,0.045485
rndv_engine,synth_cells,70027
rndv_engine,timed_endpoints,100573
rndv_engine,wire_length_um,623628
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
rndv_engine-1g1,cell_area_um2,12757.2
rndv_engine-1g1,core_area_um2,36604.6
rndv_engine-1g1,die_area_um2,38283.6
rndv_engine-1g1,excepted_endpoints,5422
rndv_engine-1g1,exceptions,16
rndv_engine-1g1,hold_slack_ns,0.015681
rndv_engine-1g1,max_delays_ns,2.859
rndv_engine-1g1,period_ns,0.909
rndv_engine-1g1,power_mw,50.5012
rndv_engine-1g1,setup_slack_ns,0.033031
rndv_engine-1g1,synth_cells,70060
rndv_engine-1g1,timed_endpoints,100303
rndv_engine-1g1,wire_length_um,629598
rndv_engine-compact,bench_cycles,4125
rndv_engine-compact,bench_payload_gbps,508.4
rndv_engine-compact,bench_reply_beats_per_cycle_16,1
rndv_engine-compact,bench_reply_beats_per_cycle_crossing,0.834
rndv_engine-compact,bench_single_section_four_indexed_128_gbps,336.7
rndv_engine-compact,bench_single_section_four_indexed_gbps,506.4
rndv_engine-compact,bench_single_section_indexed_gbps,510
rndv_engine-compact,bench_single_section_indexed_leaf_gbps,510.2
rndv_engine-compact,bench_single_section_vector_gbps,510.2
rndv_engine-compact,bench_single_section_vector_unaligned_gbps,408.5
rndv_engine-compact,bench_two_section_four_indexed_128_gbps,505.7
rndv_engine-compact,cell_area_um2,12717.3
rndv_engine-compact,core_area_um2,30950.9
rndv_engine-compact,die_area_um2,32496.2
rndv_engine-compact,excepted_endpoints,5422
rndv_engine-compact,exceptions,16
rndv_engine-compact,hold_slack_ns,0.010476
rndv_engine-compact,max_delays_ns,1.95
rndv_engine-compact,period_ns,1
rndv_engine-compact,power_mw,48.5074
rndv_engine-compact,setup_slack_ns,0.036484
rndv_engine-compact,synth_cells,70027
rndv_engine-compact,timed_endpoints,100303
rndv_engine-compact,wire_length_um,591945
