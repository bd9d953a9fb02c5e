name,figure,value
rmi_frontend,bench_activity_from_ns,578
rmi_frontend,bench_activity_to_ns,7961
rmi_frontend,bench_cycles,8265
rmi_frontend,bench_peak_llrs_per_cycle,64
rmi_frontend,bench_read_latency_cycles,7
rmi_frontend,bench_sustained_llrs_per_cycle,56.25
rmi_frontend,cell_area_um2,7865.27
rmi_frontend,core_area_um2,16004.6
rmi_frontend,die_area_um2,16420.9
rmi_frontend,excepted_endpoints,0
rmi_frontend,exceptions,2
rmi_frontend,hold_slack_ns,0.001745
rmi_frontend,period_ns,1
rmi_frontend,power_mw,15.8519
rmi_frontend,setup_slack_ns,0.027575
rmi_frontend,synth_cells,42398
rmi_frontend,timed_endpoints,32180
rmi_frontend,wire_length_um,478415
rmi_frontend_b0,bench_activity_from_ns,578
rmi_frontend_b0,bench_activity_to_ns,7961
rmi_frontend_b0,bench_cycles,8265
rmi_frontend_b0,bench_peak_llrs_per_cycle,64
rmi_frontend_b0,bench_read_latency_cycles,7
rmi_frontend_b0,bench_sustained_llrs_per_cycle,56.25
rmi_frontend_b0,cell_area_um2,7937.12
rmi_frontend_b0,core_area_um2,16004.6
rmi_frontend_b0,die_area_um2,16420.9
rmi_frontend_b0,excepted_endpoints,0
rmi_frontend_b0,exceptions,2
rmi_frontend_b0,hold_slack_ns,0.005348
rmi_frontend_b0,moved_cells_pct,0.0850001
rmi_frontend_b0,period_ns,1
rmi_frontend_b0,power_mw,15.9163
rmi_frontend_b0,setup_slack_ns,0.0089
rmi_frontend_b0,synth_cells,57647
rmi_frontend_b0,timed_endpoints,32180
rmi_frontend_b0,wire_length_um,479641
rmi_frontend_c0,bench_activity_from_ns,578
rmi_frontend_c0,bench_activity_to_ns,7961
rmi_frontend_c0,bench_cycles,8265
rmi_frontend_c0,bench_peak_llrs_per_cycle,64
rmi_frontend_c0,bench_read_latency_cycles,7
rmi_frontend_c0,bench_sustained_llrs_per_cycle,56.25
rmi_frontend_c0,cell_area_um2,8131.44
rmi_frontend_c0,core_area_um2,16004.6
rmi_frontend_c0,die_area_um2,16420.9
rmi_frontend_c0,excepted_endpoints,0
rmi_frontend_c0,exceptions,2
rmi_frontend_c0,hold_slack_ns,0.002342
rmi_frontend_c0,period_ns,1
rmi_frontend_c0,power_mw,15.9794
rmi_frontend_c0,setup_slack_ns,0.018764
rmi_frontend_c0,synth_cells,40579
rmi_frontend_c0,timed_endpoints,32176
rmi_frontend_c0,wire_length_um,532244
rmi_frontend_d0,bench_activity_from_ns,578
rmi_frontend_d0,bench_activity_to_ns,7961
rmi_frontend_d0,bench_cycles,8265
rmi_frontend_d0,bench_peak_llrs_per_cycle,64
rmi_frontend_d0,bench_read_latency_cycles,7
rmi_frontend_d0,bench_sustained_llrs_per_cycle,56.25
rmi_frontend_d0,cell_area_um2,8110.82
rmi_frontend_d0,core_area_um2,16004.6
rmi_frontend_d0,die_area_um2,16420.9
rmi_frontend_d0,excepted_endpoints,0
rmi_frontend_d0,exceptions,2
rmi_frontend_d0,hold_slack_ns,0.004922
rmi_frontend_d0,period_ns,1
rmi_frontend_d0,power_mw,16.0017
rmi_frontend_d0,setup_slack_ns,0.030709
rmi_frontend_d0,synth_cells,40579
rmi_frontend_d0,timed_endpoints,32176
rmi_frontend_d0,wire_length_um,537416
rmi_frontend_d1,bench_activity_from_ns,578
rmi_frontend_d1,bench_activity_to_ns,7961
rmi_frontend_d1,bench_cycles,8265
rmi_frontend_d1,bench_peak_llrs_per_cycle,64
rmi_frontend_d1,bench_read_latency_cycles,7
rmi_frontend_d1,bench_sustained_llrs_per_cycle,56.25
rmi_frontend_d1,cell_area_um2,8110.82
rmi_frontend_d1,core_area_um2,16004.6
rmi_frontend_d1,die_area_um2,16420.9
rmi_frontend_d1,excepted_endpoints,0
rmi_frontend_d1,exceptions,2
rmi_frontend_d1,hold_slack_ns,0.004628
rmi_frontend_d1,period_ns,1
rmi_frontend_d1,power_mw,16.0941
rmi_frontend_d1,setup_slack_ns,0.029473
rmi_frontend_d1,synth_cells,40976
rmi_frontend_d1,timed_endpoints,32176
rmi_frontend_d1,wire_length_um,547310
rmi_frontend_e0,bench_activity_from_ns,578
rmi_frontend_e0,bench_activity_to_ns,7791
rmi_frontend_e0,bench_cycles,8096
rmi_frontend_e0,bench_peak_llrs_per_cycle,64
rmi_frontend_e0,bench_read_latency_cycles,7
rmi_frontend_e0,bench_sustained_llrs_per_cycle,56.25
rmi_frontend_e0,cell_area_um2,8248.62
rmi_frontend_e0,core_area_um2,16004.6
rmi_frontend_e0,die_area_um2,16420.9
rmi_frontend_e0,excepted_endpoints,0
rmi_frontend_e0,exceptions,2
rmi_frontend_e0,hold_slack_ns,0.005011
rmi_frontend_e0,period_ns,1
rmi_frontend_e0,power_mw,16.1808
rmi_frontend_e0,setup_slack_ns,0.034491
rmi_frontend_e0,synth_cells,41752
rmi_frontend_e0,timed_endpoints,32804
rmi_frontend_e0,wire_length_um,525553
rmi_slice,bench_activity_from_ns,578
rmi_slice,bench_activity_to_ns,7961
rmi_slice,bench_cycles,8265
rmi_slice,bench_peak_llrs_per_cycle,64
rmi_slice,bench_read_latency_cycles,7
rmi_slice,bench_sustained_llrs_per_cycle,56.25
rmi_slice,cell_area_um2,4006.99
rmi_slice,core_area_um2,12364.5
rmi_slice,die_area_um2,12610.5
rmi_slice,excepted_endpoints,0
rmi_slice,exceptions,2
rmi_slice,hold_slack_ns,0.006897
rmi_slice,period_ns,1
rmi_slice,power_mw,18.9318
rmi_slice,setup_slack_ns,0.076155
rmi_slice,synth_cells,18121
rmi_slice,timed_endpoints,21654
rmi_slice,wire_length_um,219122
rmi_slice_b0,bench_activity_from_ns,578
rmi_slice_b0,bench_activity_to_ns,7961
rmi_slice_b0,bench_cycles,8265
rmi_slice_b0,bench_peak_llrs_per_cycle,64
rmi_slice_b0,bench_read_latency_cycles,7
rmi_slice_b0,bench_sustained_llrs_per_cycle,56.25
rmi_slice_b0,cell_area_um2,4054.67
rmi_slice_b0,core_area_um2,12364.5
rmi_slice_b0,die_area_um2,12610.5
rmi_slice_b0,excepted_endpoints,0
rmi_slice_b0,exceptions,2
rmi_slice_b0,hold_slack_ns,0.005988
rmi_slice_b0,moved_cells_pct,0
rmi_slice_b0,period_ns,1
rmi_slice_b0,power_mw,18.9717
rmi_slice_b0,setup_slack_ns,0.075488
rmi_slice_b0,synth_cells,25592
rmi_slice_b0,timed_endpoints,21654
rmi_slice_b0,wire_length_um,220064
rmi_slice_c0,bench_activity_from_ns,578
rmi_slice_c0,bench_activity_to_ns,7961
rmi_slice_c0,bench_cycles,8265
rmi_slice_c0,bench_peak_llrs_per_cycle,64
rmi_slice_c0,bench_read_latency_cycles,7
rmi_slice_c0,bench_sustained_llrs_per_cycle,56.25
rmi_slice_c0,cell_area_um2,3944.56
rmi_slice_c0,core_area_um2,12364.5
rmi_slice_c0,die_area_um2,12610.5
rmi_slice_c0,excepted_endpoints,0
rmi_slice_c0,exceptions,2
rmi_slice_c0,hold_slack_ns,0.002627
rmi_slice_c0,period_ns,1
rmi_slice_c0,power_mw,18.8909
rmi_slice_c0,setup_slack_ns,0.093904
rmi_slice_c0,synth_cells,18042
rmi_slice_c0,timed_endpoints,21654
rmi_slice_c0,wire_length_um,227019
rmi_slice_d0,bench_activity_from_ns,578
rmi_slice_d0,bench_activity_to_ns,7961
rmi_slice_d0,bench_cycles,8265
rmi_slice_d0,bench_peak_llrs_per_cycle,64
rmi_slice_d0,bench_read_latency_cycles,7
rmi_slice_d0,bench_sustained_llrs_per_cycle,56.25
rmi_slice_d0,cell_area_um2,4015.73
rmi_slice_d0,core_area_um2,12364.5
rmi_slice_d0,die_area_um2,12610.5
rmi_slice_d0,excepted_endpoints,0
rmi_slice_d0,exceptions,2
rmi_slice_d0,hold_slack_ns,0.002104
rmi_slice_d0,period_ns,1
rmi_slice_d0,power_mw,18.9583
rmi_slice_d0,setup_slack_ns,0.08417
rmi_slice_d0,synth_cells,18042
rmi_slice_d0,timed_endpoints,21654
rmi_slice_d0,wire_length_um,227634
rmi_top,bench_activity_from_ns,578
rmi_top,bench_activity_to_ns,7961
rmi_top,bench_cycles,8265
rmi_top,bench_peak_llrs_per_cycle,64
rmi_top,bench_read_latency_cycles,7
rmi_top,bench_sustained_llrs_per_cycle,56.25
rmi_top,cell_area_um2,2345.76
rmi_top,core_area_um2,90190.2
rmi_top,die_area_um2,90845.6
rmi_top,excepted_endpoints,1544
rmi_top,exceptions,10
rmi_top,hold_slack_ns,0.00836
rmi_top,max_delays_ns,1
rmi_top,period_ns,1
rmi_top,power_mw,97.451
rmi_top,setup_slack_ns,0.157766
rmi_top,synth_cells,6235
rmi_top,timed_endpoints,17342
rmi_top,wire_length_um,419296
rmi_top_b0,bench_activity_from_ns,578
rmi_top_b0,bench_activity_to_ns,7961
rmi_top_b0,bench_cycles,8265
rmi_top_b0,bench_peak_llrs_per_cycle,64
rmi_top_b0,bench_read_latency_cycles,7
rmi_top_b0,bench_sustained_llrs_per_cycle,56.25
rmi_top_b0,cell_area_um2,2346.24
rmi_top_b0,core_area_um2,90190.2
rmi_top_b0,die_area_um2,90845.6
rmi_top_b0,excepted_endpoints,1544
rmi_top_b0,exceptions,10
rmi_top_b0,hold_slack_ns,0.007556
rmi_top_b0,max_delays_ns,1
rmi_top_b0,moved_cells_pct,0
rmi_top_b0,period_ns,1
rmi_top_b0,power_mw,97.6742
rmi_top_b0,setup_slack_ns,0.142336
rmi_top_b0,synth_cells,20266
rmi_top_b0,timed_endpoints,17342
rmi_top_b0,wire_length_um,419297
rmi_top_c0,bench_activity_from_ns,578
rmi_top_c0,bench_activity_to_ns,7961
rmi_top_c0,bench_cycles,8265
rmi_top_c0,bench_peak_llrs_per_cycle,64
rmi_top_c0,bench_read_latency_cycles,7
rmi_top_c0,bench_sustained_llrs_per_cycle,56.25
rmi_top_c0,cell_area_um2,1948.65
rmi_top_c0,core_area_um2,90190.2
rmi_top_c0,die_area_um2,90845.6
rmi_top_c0,excepted_endpoints,1530
rmi_top_c0,exceptions,9
rmi_top_c0,hold_slack_ns,0.003203
rmi_top_c0,max_delays_ns,1
rmi_top_c0,period_ns,1
rmi_top_c0,power_mw,97.4268
rmi_top_c0,setup_slack_ns,0.071045
rmi_top_c0,synth_cells,5650
rmi_top_c0,timed_endpoints,17452
rmi_top_c0,wire_length_um,439815
rmi_top_d0,bench_activity_from_ns,578
rmi_top_d0,bench_activity_to_ns,7961
rmi_top_d0,bench_cycles,8265
rmi_top_d0,bench_peak_llrs_per_cycle,64
rmi_top_d0,bench_read_latency_cycles,7
rmi_top_d0,bench_sustained_llrs_per_cycle,56.25
rmi_top_d0,cell_area_um2,2050.59
rmi_top_d0,core_area_um2,90190.2
rmi_top_d0,die_area_um2,90845.6
rmi_top_d0,excepted_endpoints,1530
rmi_top_d0,exceptions,9
rmi_top_d0,hold_slack_ns,0.005634
rmi_top_d0,max_delays_ns,1
rmi_top_d0,period_ns,1
rmi_top_d0,power_mw,98.0386
rmi_top_d0,setup_slack_ns,0.07583
rmi_top_d0,synth_cells,5694
rmi_top_d0,timed_endpoints,17452
rmi_top_d0,wire_length_um,442907
rmi_top_d1,bench_activity_from_ns,578
rmi_top_d1,bench_activity_to_ns,7961
rmi_top_d1,bench_cycles,8265
rmi_top_d1,bench_peak_llrs_per_cycle,64
rmi_top_d1,bench_read_latency_cycles,7
rmi_top_d1,bench_sustained_llrs_per_cycle,56.25
rmi_top_d1,cell_area_um2,2050.59
rmi_top_d1,core_area_um2,90190.2
rmi_top_d1,die_area_um2,90845.6
rmi_top_d1,excepted_endpoints,1530
rmi_top_d1,exceptions,9
rmi_top_d1,hold_slack_ns,0.005634
rmi_top_d1,max_delays_ns,1
rmi_top_d1,period_ns,1
rmi_top_d1,power_mw,98.1311
rmi_top_d1,setup_slack_ns,0.075522
rmi_top_d1,synth_cells,5680
rmi_top_d1,timed_endpoints,17452
rmi_top_d1,wire_length_um,442907
rmi_top_e0,bench_activity_from_ns,578
rmi_top_e0,bench_activity_to_ns,7791
rmi_top_e0,bench_cycles,8096
rmi_top_e0,bench_peak_llrs_per_cycle,64
rmi_top_e0,bench_read_latency_cycles,7
rmi_top_e0,bench_sustained_llrs_per_cycle,56.25
rmi_top_e0,cell_area_um2,2044.9
rmi_top_e0,core_area_um2,90190.2
rmi_top_e0,die_area_um2,90845.6
rmi_top_e0,excepted_endpoints,1530
rmi_top_e0,exceptions,9
rmi_top_e0,hold_slack_ns,0.006556
rmi_top_e0,max_delays_ns,1
rmi_top_e0,period_ns,1
rmi_top_e0,power_mw,98.2453
rmi_top_e0,setup_slack_ns,0.093046
rmi_top_e0,synth_cells,5692
rmi_top_e0,timed_endpoints,17456
rmi_top_e0,wire_length_um,442618
