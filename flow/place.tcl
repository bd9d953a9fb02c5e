source [file join [file dirname [info script]] common.tcl]
read_db $build/5_scan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

# a level may keep the placer's own buffers and sizes out of the netlist, so that the repair stage
# adds only what the placed design needs
set options {}
if {[info exists place_keep_repairs] && !$place_keep_repairs} {
  lappend options -keep_resize_below_overflow 0
}
global_placement -timing_driven -density $place_density {*}$options

save_stage 6_place
