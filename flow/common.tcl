set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
set platform $::env(FLOW_HOME)/platforms/asap7

source $flow_dir/$design.tcl
set_thread_count $threads

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set lib_files {}
foreach vt $vt_list {
  set tag [string map {VT ""} $vt]
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach group {AO OA SIMPLE} {
    lappend lib_files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend lib_files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend lib_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set macro_lefs {}
set macro_libs {}
foreach macro $macros {
  lassign $macro name lef lib
  lappend macro_lefs [string map [list CORNER $corner] $lef]
  lappend macro_libs [string map [list CORNER $corner] $lib]
}

foreach lib [concat $lib_files $macro_libs] {
  read_liberty $lib
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}
