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
read_spef [need_finished_parasitics $build/final.spef $build/final.def]
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib

# the mean clock arrival at the block's registers from its clock pin (ps), which the top's tree
# may aim its feed by
set channel [open $build/${design}_$corner.insertion w]
puts $channel [format %.1f [mean_clock_arrival clk]]
close $channel
