name,figure,value
kittery_doa,bench_detection_cycles,3072
kittery_doa,bench_lanes,1
kittery_doa,bench_latency_cycles,4308
kittery_doa,cell_area_um2,1.47819e+06
kittery_doa,core_area_um2,5.74214e+06
kittery_doa,die_area_um2,5.80776e+06
kittery_doa,die_aspect,4.00003
kittery_doa,excepted_endpoints,310
kittery_doa,exceptions,13
kittery_doa,hold_slack_ns,0.068306
kittery_doa,lane_cycles_per_detection,3072
kittery_doa,latency_over_scan_cycles,1236
kittery_doa,max_delays_ns,9.615
kittery_doa,period_ns,9.615
kittery_doa,power_mw,215.766
kittery_doa,setup_slack_ns,0.037911
kittery_doa,synth_cells,87434
kittery_doa,timed_endpoints,126760
kittery_doa,wire_length_um,6.71648e+06
kittery_doa_eco,bench_detection_cycles,3072
kittery_doa_eco,bench_lanes,1
kittery_doa_eco,bench_latency_cycles,4307
kittery_doa_eco,cell_area_um2,1.4858e+06
kittery_doa_eco,core_area_um2,5.74214e+06
kittery_doa_eco,die_area_um2,5.80776e+06
kittery_doa_eco,die_aspect,4.00003
kittery_doa_eco,excepted_endpoints,308
kittery_doa_eco,exceptions,14
kittery_doa_eco,hold_slack_ns,0.078346
kittery_doa_eco,lane_cycles_per_detection,3072
kittery_doa_eco,latency_over_scan_cycles,1235
kittery_doa_eco,max_delays_ns,9.615
kittery_doa_eco,period_ns,9.615
kittery_doa_eco,power_mw,214.381
kittery_doa_eco,setup_slack_ns,0.107592
kittery_doa_eco,synth_cells,86894
kittery_doa_eco,timed_endpoints,104016
kittery_doa_eco,wire_length_um,6.5999e+06
kittery_doa_r2,bench_detection_cycles,3072
kittery_doa_r2,bench_lanes,1
kittery_doa_r2,bench_latency_cycles,4308
kittery_doa_r2,cell_area_um2,1.52967e+06
kittery_doa_r2,core_area_um2,5.48054e+06
kittery_doa_r2,die_area_um2,5.54556e+06
kittery_doa_r2,excepted_endpoints,308
kittery_doa_r2,exceptions,13
kittery_doa_r2,hold_slack_ns,0.029945
kittery_doa_r2,lane_cycles_per_detection,3072
kittery_doa_r2,latency_over_scan_cycles,1236
kittery_doa_r2,max_delays_ns,9.615
kittery_doa_r2,period_ns,9.615
kittery_doa_r2,power_mw,220.075
kittery_doa_r2,setup_slack_ns,0.08189
kittery_doa_r2,synth_cells,87434
kittery_doa_r2,timed_endpoints,125595
kittery_doa_r2,wire_length_um,7.226e+06
kittery_doa_r2_eco,bench_detection_cycles,3072
kittery_doa_r2_eco,bench_lanes,1
kittery_doa_r2_eco,bench_latency_cycles,4307
kittery_doa_r2_eco,cell_area_um2,1.51921e+06
kittery_doa_r2_eco,core_area_um2,5.48054e+06
kittery_doa_r2_eco,die_area_um2,5.54556e+06
kittery_doa_r2_eco,excepted_endpoints,308
kittery_doa_r2_eco,exceptions,14
kittery_doa_r2_eco,hold_slack_ns,0.026345
kittery_doa_r2_eco,lane_cycles_per_detection,3072
kittery_doa_r2_eco,latency_over_scan_cycles,1235
kittery_doa_r2_eco,max_delays_ns,9.615
kittery_doa_r2_eco,period_ns,9.615
kittery_doa_r2_eco,power_mw,220.03
kittery_doa_r2_eco,setup_slack_ns,0.054179
kittery_doa_r2_eco,synth_cells,86894
kittery_doa_r2_eco,timed_endpoints,104000
kittery_doa_r2_eco,wire_length_um,7.29101e+06
