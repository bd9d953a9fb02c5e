source [file join [file dirname [info script]] common.tcl]
read_db $build/12_final.odb

# the block's LEF once, its timing view in a session for each corner
if {[info exists ::env(WRITE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}

# the view's SDC leaves out set_driving_cell, whose delay write_timing_model would add to every arc
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views_$corner.spef
read_spef $build/views_$corner.spef
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
