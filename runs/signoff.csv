name,figure,value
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
