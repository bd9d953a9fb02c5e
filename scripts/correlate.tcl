source [file join [file dirname [info script]] checks.tcl]
set check_name correlate

# one level at one corner in mode func, on the parasitics that SPEF names: the worst setup and hold
# slack and the ten worst slews on clock nets, for tables that set two extractions or two timers
# side by side
set design [need DESIGN]
set corner [need CORNER]
set layout [need_file [need LAYOUT]]
set spef [need_file [need SPEF]]

read_lef [tech_lef]
foreach lef [cell_lefs] {
  read_lef $lef
}
read_lef [sram_lef]
foreach lib [cell_libs $corner] {
  read_liberty $lib
}
read_liberty [sram_lib]
if {$design eq "rmi_top"} {
  foreach partition $partitions {
    read_lef [need_file $pnr_build/$partition/$partition.lef]
    read_liberty [need_file $pnr_build/$partition/${partition}_$corner.lib]
  }
}
read_def $layout
read_spef $spef
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $constraints_dir/$design.sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set slews {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      lappend slews [list [get_property $pin slew_max] $name]
    }
  }
}
if {[llength $slews] == 0} {
  stop "no clock net pin found in $layout"
}
foreach row [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
  puts [format "slew %.1f %s" {*}$row]
}
puts "correlate: pass"
