set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
set platform $::env(FLOW_HOME)/platforms/asap7

source $flow_dir/$design.tcl
if {[info exists ::env(FLOW_REVISION)]} {
  foreach revision $::env(FLOW_REVISION) {
    source $flow_dir/$revision/$design.tcl
  }
}

# settings of the layout tool's own for the stepping, beside its commands
if {[info exists ::env(FLOW_HOOK)]} {
  foreach hook $::env(FLOW_HOOK) {
    source $hook
  }
}
set_thread_count $threads

# libraries: one corner, or several from the tree on, where repair must see slow and fast at once
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [list $corner]}]
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
set macro_lefs {}
foreach macro $macros {
  lappend macro_lefs [lindex $macro 1]
}

proc library_files {corner} {
  set files {}
  foreach vt $::vt_list {
    foreach group {AO OA SIMPLE} {
      lappend files $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $::macros {
    lappend files [string map [list CORNER $corner] [lindex $macro 2]]
  }
  return $files
}

if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach each $corners {
    foreach lib [library_files $each] {
      read_liberty -corner $each $lib
    }
  }
} else {
  foreach lib [library_files $corner] {
    read_liberty $lib
  }
}

# parasitics of a finished layout by sign-off's extraction engine and rules: the router's own extraction
# reads long clock wires up to a fifth lower (run r011). The digest names the layout that they describe
proc extract_finished {def spef} {
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_LEFS) [concat $::tech_lef $::cell_lefs $::macro_lefs]
  set extractor [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  file delete $spef $spef.layout
  exec $extractor -no_init -exit $::flow_dir/extract.tcl >& $spef.log
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction of $def wrote no parasitics, see $spef.log"
  }
  set channel [open $spef.layout w]
  puts $channel [lindex [exec sha256sum $def] 0]
  close $channel
}

# parasitics are used only with the layout that they were extracted from
proc need_finished_parasitics {spef def} {
  set channel [open $spef.layout]
  set digest [string trim [read $channel]]
  close $channel
  if {$digest ne [lindex [exec sha256sum $def] 0]} {
    error "$spef was extracted from another layout than $def"
  }
  return $spef
}

# one file for every corner, read for each by name
proc read_finished_parasitics {spef} {
  if {[llength $::corners] > 1} {
    foreach scene $::corners {
      read_spef -corner $scene $spef
    }
  } else {
    read_spef $spef
  }
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# timing behind the clock tree: propagated clocks and port budgets at the registers' mean arrival,
# with the extra hold margin that some ports are repaired to
proc read_timing {} {
  set mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "func"}]
  # a second read_sdc keeps the exceptions of the first, and func bounds the scan ports by
  # set_max_delay, which shift must not keep. The first switch from func therefore drops its
  # constraints: set_mode renames the default mode, scenes and all. func read over shift is exact,
  # since it sets everything that shift sets
  if {[info exists ::timing_mode] && $::timing_mode eq "func" && $mode ne "func"} {
    if {[info exists ::timing_mode_renamed]} {
      error "a second switch from func to $mode would keep func's exceptions"
    }
    set_mode $mode
    set ::timing_mode_renamed 1
  }
  set ::timing_mode $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_max_transition -clock_path $::clock_slew [all_clocks]
  foreach {ports margin} $::port_hold_margin {
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$margin}] [get_ports -filter "direction == input" $ports]
    set_output_delay {*}[at_mean_arrival clk] -min [expr {-$margin}] [get_ports -filter "direction == output" $ports]
  }
  set_dont_use $::dont_use
}

# hold repair to the level's margin; a level may free delay cells for it alone, which give more
# delay for their area than the buffers that setup repair uses
proc repair_hold {} {
  if {[info exists ::hold_cells]} {
    unset_dont_use [get_lib_cells $::hold_cells]
  }
  set options [expr {[info exists ::hold_repair_options] ? $::hold_repair_options : {}}]
  repair_timing -hold -hold_margin $::hold_margin {*}$options
  if {[info exists ::hold_cells]} {
    set_dont_use [get_lib_cells $::hold_cells]
  }
}

# case analysis holds the test controls and hides their loads from repair, so where their nets
# reach across the die the design rules are repaired again with it lifted, after the stage's
# timing repairs have resized their buffers
proc repair_test_controls {} {
  if {!$::repair_test_controls} {
    return
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  read_timing
}
