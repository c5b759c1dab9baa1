name,figure,value
bimini_spu,bench_cycles,5361
bimini_spu,bench_lane_tuples_per_cycle,3.605
bimini_spu,bench_window_end_ns,4556
bimini_spu,bench_window_start_ns,1556
bimini_spu,cell_area_um2,8123.73
bimini_spu,core_area_um2,191438
bimini_spu,die_area_um2,193612
bimini_spu,excepted_endpoints,71
bimini_spu,exceptions,16
bimini_spu,hold_slack_ns,-0.019401
bimini_spu,max_delays_ns,11
bimini_spu,period_ns,1
bimini_spu,power_mw,696.835
bimini_spu,setup_slack_ns,0.005015
bimini_spu,synth_cells,24449
bimini_spu,timed_endpoints,61236
bimini_spu,wire_length_um,1.10976e+06
bimini_spu_hash,bench_cycles,6606
bimini_spu_hash,bench_lane_tuples_per_cycle,3.613
bimini_spu_hash,bench_window_end_ns,5816
bimini_spu_hash,bench_window_start_ns,2816
bimini_spu_hash,cell_area_um2,8129.92
bimini_spu_hash,core_area_um2,191438
bimini_spu_hash,die_area_um2,193612
bimini_spu_hash,excepted_endpoints,71
bimini_spu_hash,exceptions,16
bimini_spu_hash,hold_slack_ns,-0.019488
bimini_spu_hash,max_delays_ns,11
bimini_spu_hash,period_ns,1
bimini_spu_hash,power_mw,688.592
bimini_spu_hash,setup_slack_ns,0.005011
bimini_spu_hash,synth_cells,24449
bimini_spu_hash,timed_endpoints,61236
bimini_spu_hash,wire_length_um,1.10971e+06
spu_lane,bench_cycles,3515
spu_lane,bench_lane_tuples_per_cycle,3.69
spu_lane,bench_window_end_ns,2586
spu_lane,bench_window_start_ns,586
spu_lane,cell_area_um2,5670.57
spu_lane,core_area_um2,11585.6
spu_lane,die_area_um2,11695.1
spu_lane,excepted_endpoints,24
spu_lane,exceptions,6
spu_lane,hold_slack_ns,0.006399
spu_lane,max_delays_ns,1
spu_lane,period_ns,1
spu_lane,power_mw,82.3151
spu_lane,setup_slack_ns,0.003112
spu_lane,synth_cells,27295
spu_lane,timed_endpoints,41819
spu_lane,wire_length_um,254013
spu_lane_hash,bench_cycles,3773
spu_lane_hash,bench_lane_tuples_per_cycle,3.72
spu_lane_hash,bench_window_end_ns,2886
spu_lane_hash,bench_window_start_ns,886
spu_lane_hash,cell_area_um2,5973.88
spu_lane_hash,core_area_um2,11585.6
spu_lane_hash,die_area_um2,11695.1
spu_lane_hash,excepted_endpoints,413
spu_lane_hash,exceptions,6
spu_lane_hash,hold_slack_ns,0.001612
spu_lane_hash,max_delays_ns,1
spu_lane_hash,period_ns,1
spu_lane_hash,power_mw,81.9115
spu_lane_hash,setup_slack_ns,0.021699
spu_lane_hash,synth_cells,29224
spu_lane_hash,timed_endpoints,43911
spu_lane_hash,wire_length_um,270021
