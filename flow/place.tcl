source [file join [file dirname [info script]] common.tcl]
read_db $build/5_scan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

global_placement -timing_driven -density $place_density

save_stage 6_place
