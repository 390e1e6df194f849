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
rndv_engine,cell_area_um2,12505.7
rndv_engine,core_area_um2,36604.6
rndv_engine,die_area_um2,38283.6
rndv_engine,excepted_endpoints,5422
rndv_engine,exceptions,16
rndv_engine,hold_slack_ns,0.014104
rndv_engine,max_delays_ns,1.95
rndv_engine,period_ns,1
rndv_engine,power_mw,48.4252
rndv_engine,setup_slack_ns,0.047973
rndv_engine,synth_cells,70361
rndv_engine,timed_endpoints,100303
rndv_engine,wire_length_um,624662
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
rndv_engine-eco,cell_area_um2,12507.8
rndv_engine-eco,core_area_um2,36604.6
rndv_engine-eco,die_area_um2,38283.6
rndv_engine-eco,excepted_endpoints,5422
rndv_engine-eco,exceptions,16
rndv_engine-eco,hold_slack_ns,0.014098
rndv_engine-eco,max_delays_ns,1.95
rndv_engine-eco,period_ns,1
rndv_engine-eco,power_mw,48.4257
rndv_engine-eco,setup_slack_ns,0.047972
rndv_engine-eco,synth_cells,70444
rndv_engine-eco,timed_endpoints,100303
rndv_engine-eco,wire_length_um,624839
