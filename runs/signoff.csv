name,figure,value
rndv_engine,bench_cycles,4415
rndv_engine,bench_payload_gbps,475
rndv_engine,cell_area_um2,12221.7
rndv_engine,core_area_um2,36604.6
rndv_engine,die_area_um2,38283.6
rndv_engine,excepted_endpoints,604
rndv_engine,exceptions,11
rndv_engine,hold_slack_ns,0.008863
rndv_engine,max_delays_ns,1
rndv_engine,period_ns,1
rndv_engine,power_mw,70.7227
rndv_engine,setup_slack_ns,0.053173
rndv_engine,synth_cells,72227
rndv_engine,timed_endpoints,99344
rndv_engine,wire_length_um,612826
