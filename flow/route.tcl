source [file join [file dirname [info script]] common.tcl]
set_thread_count $route_threads
read_db $build/10_grt.odb
read_timing
file mkdir $build/reports

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
puts "route violations: [detailed_route_num_drvs]"

save_stage 11_route
