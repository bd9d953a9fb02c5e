name,figure,value
rmi_frontend,bench_activity_from_ns,578
rmi_frontend,bench_activity_to_ns,7961
rmi_frontend,bench_cycles,8265
rmi_frontend,bench_peak_llrs_per_cycle,64
rmi_frontend,bench_read_latency_cycles,7
rmi_frontend,bench_sustained_llrs_per_cycle,58.16
rmi_frontend,cell_area_um2,7862.21
rmi_frontend,core_area_um2,16004.6
rmi_frontend,die_area_um2,16420.9
rmi_frontend,excepted_endpoints,0
rmi_frontend,exceptions,2
rmi_frontend,hold_slack_ns,0.000354
rmi_frontend,period_ns,1
rmi_frontend,power_mw,15.2298
rmi_frontend,setup_slack_ns,0.023317
rmi_frontend,synth_cells,42398
rmi_frontend,timed_endpoints,32180
rmi_frontend,wire_length_um,468560
rmi_slice,bench_activity_from_ns,578
rmi_slice,bench_activity_to_ns,7961
rmi_slice,bench_cycles,8265
rmi_slice,bench_peak_llrs_per_cycle,64
rmi_slice,bench_read_latency_cycles,7
rmi_slice,bench_sustained_llrs_per_cycle,58.16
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
