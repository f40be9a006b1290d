name,figure,value
vsc,bench_band12_mvoxel_per_s,399.5
vsc,bench_band13_mvoxel_per_s,402.8
vsc,bench_band14_mvoxel_per_s,398.5
vsc,bench_band15_mvoxel_per_s,398.1
vsc,bench_band16_mvoxel_per_s,397.4
vsc,bench_band17_mvoxel_per_s,396.8
vsc,bench_band18_mvoxel_per_s,394.6
vsc,bench_cycles,105685
vsc,bench_input_mbyte_per_s,300.2
vsc,bench_moved_band0_mvoxel_per_s,240
vsc,bench_moved_band10_mvoxel_per_s,62.8
vsc,bench_moved_band11_mvoxel_per_s,80.6
vsc,bench_moved_band12_mvoxel_per_s,130
vsc,bench_moved_band13_mvoxel_per_s,210.5
vsc,bench_moved_band14_mvoxel_per_s,300.6
vsc,bench_moved_band15_mvoxel_per_s,383.5
vsc,bench_moved_band16_mvoxel_per_s,299.6
vsc,bench_moved_band17_mvoxel_per_s,210.6
vsc,bench_moved_band18_mvoxel_per_s,129.4
vsc,bench_moved_band19_mvoxel_per_s,79.9
vsc,bench_moved_band20_mvoxel_per_s,62.4
vsc,bench_moved_band21_mvoxel_per_s,40.8
vsc,bench_moved_band22_mvoxel_per_s,30.2
vsc,bench_moved_band23_mvoxel_per_s,38.9
vsc,bench_moved_band24_mvoxel_per_s,33.3
vsc,bench_moved_band25_mvoxel_per_s,24.5
vsc,bench_moved_band26_mvoxel_per_s,34.2
vsc,bench_moved_band27_mvoxel_per_s,20.6
vsc,bench_moved_band28_mvoxel_per_s,120
vsc,bench_moved_band2_mvoxel_per_s,240
vsc,bench_moved_band30_mvoxel_per_s,120
vsc,bench_moved_band3_mvoxel_per_s,20.3
vsc,bench_moved_band4_mvoxel_per_s,35.2
vsc,bench_moved_band5_mvoxel_per_s,25.5
vsc,bench_moved_band6_mvoxel_per_s,34.7
vsc,bench_moved_band7_mvoxel_per_s,40
vsc,bench_moved_band8_mvoxel_per_s,30.2
vsc,bench_moved_band9_mvoxel_per_s,41.4
vsc,bench_moved_mvoxel_per_s,324.18
vsc,bench_mvoxel_per_s,400
vsc,bench_peak_from_ns,561482
vsc,bench_peak_to_ns,592494
vsc,bench_short16_band11_mvoxel_per_s,5120
vsc,bench_short16_band12_mvoxel_per_s,397.3
vsc,bench_short16_band13_mvoxel_per_s,398.4
vsc,bench_short16_band14_mvoxel_per_s,397.8
vsc,bench_short16_band15_mvoxel_per_s,396.7
vsc,bench_short16_band16_mvoxel_per_s,408.3
vsc,bench_short16_band17_mvoxel_per_s,397.7
vsc,bench_short16_band18_mvoxel_per_s,398.8
vsc,bench_short16_band19_mvoxel_per_s,5120
vsc,bench_short16_mvoxel_per_s,400
vsc,cell_area_um2,715699
vsc,core_area_um2,1.17094e+07
vsc,die_area_um2,1.17163e+07
vsc,excepted_endpoints,5094
vsc,exceptions,25
vsc,hold_slack_ns,0.009021
vsc,max_delays_ns,13.5
vsc,period_ns,10
vsc,power_mw,240.344
vsc,setup_slack_ns,0.30787
vsc,synth_cells,16906
vsc,timed_endpoints,50323
vsc,wire_length_um,4.59115e+06
vsc_lane,bench_band12_mvoxel_per_s,399.5
vsc_lane,bench_band13_mvoxel_per_s,402.8
vsc_lane,bench_band14_mvoxel_per_s,398.5
vsc_lane,bench_band15_mvoxel_per_s,398.1
vsc_lane,bench_band16_mvoxel_per_s,397.4
vsc_lane,bench_band17_mvoxel_per_s,396.8
vsc_lane,bench_band18_mvoxel_per_s,394.6
vsc_lane,bench_cycles,105685
vsc_lane,bench_input_mbyte_per_s,300.2
vsc_lane,bench_moved_band0_mvoxel_per_s,240
vsc_lane,bench_moved_band10_mvoxel_per_s,62.8
vsc_lane,bench_moved_band11_mvoxel_per_s,80.6
vsc_lane,bench_moved_band12_mvoxel_per_s,130
vsc_lane,bench_moved_band13_mvoxel_per_s,210.5
vsc_lane,bench_moved_band14_mvoxel_per_s,300.6
vsc_lane,bench_moved_band15_mvoxel_per_s,383.5
vsc_lane,bench_moved_band16_mvoxel_per_s,299.6
vsc_lane,bench_moved_band17_mvoxel_per_s,210.6
vsc_lane,bench_moved_band18_mvoxel_per_s,129.4
vsc_lane,bench_moved_band19_mvoxel_per_s,79.9
vsc_lane,bench_moved_band20_mvoxel_per_s,62.4
vsc_lane,bench_moved_band21_mvoxel_per_s,40.8
vsc_lane,bench_moved_band22_mvoxel_per_s,30.2
vsc_lane,bench_moved_band23_mvoxel_per_s,38.9
vsc_lane,bench_moved_band24_mvoxel_per_s,33.3
vsc_lane,bench_moved_band25_mvoxel_per_s,24.5
vsc_lane,bench_moved_band26_mvoxel_per_s,34.2
vsc_lane,bench_moved_band27_mvoxel_per_s,20.6
vsc_lane,bench_moved_band28_mvoxel_per_s,120
vsc_lane,bench_moved_band2_mvoxel_per_s,240
vsc_lane,bench_moved_band30_mvoxel_per_s,120
vsc_lane,bench_moved_band3_mvoxel_per_s,20.3
vsc_lane,bench_moved_band4_mvoxel_per_s,35.2
vsc_lane,bench_moved_band5_mvoxel_per_s,25.5
vsc_lane,bench_moved_band6_mvoxel_per_s,34.7
vsc_lane,bench_moved_band7_mvoxel_per_s,40
vsc_lane,bench_moved_band8_mvoxel_per_s,30.2
vsc_lane,bench_moved_band9_mvoxel_per_s,41.4
vsc_lane,bench_moved_mvoxel_per_s,324.18
vsc_lane,bench_mvoxel_per_s,400
vsc_lane,bench_peak_from_ns,561482
vsc_lane,bench_peak_to_ns,592494
vsc_lane,bench_short16_band11_mvoxel_per_s,5120
vsc_lane,bench_short16_band12_mvoxel_per_s,397.3
vsc_lane,bench_short16_band13_mvoxel_per_s,398.4
vsc_lane,bench_short16_band14_mvoxel_per_s,397.8
vsc_lane,bench_short16_band15_mvoxel_per_s,396.7
vsc_lane,bench_short16_band16_mvoxel_per_s,408.3
vsc_lane,bench_short16_band17_mvoxel_per_s,397.7
vsc_lane,bench_short16_band18_mvoxel_per_s,398.8
vsc_lane,bench_short16_band19_mvoxel_per_s,5120
vsc_lane,bench_short16_mvoxel_per_s,400
vsc_lane,cell_area_um2,745600
vsc_lane,core_area_um2,2.44819e+06
vsc_lane,die_area_um2,2.47573e+06
vsc_lane,excepted_endpoints,22674
vsc_lane,exceptions,13
vsc_lane,hold_slack_ns,0.148636
vsc_lane,max_delays_ns,10
vsc_lane,period_ns,10
vsc_lane,power_mw,49.1711
vsc_lane,setup_slack_ns,0.487039
vsc_lane,synth_cells,36960
vsc_lane,timed_endpoints,42636
vsc_lane,wire_length_um,2.29079e+06
