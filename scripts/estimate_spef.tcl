source [file join [file dirname [info script]] checks.tcl]
set check_name estimate_spef

set design [need DESIGN]
set layout [need_file [need LAYOUT]]
set output [need SPEF_OUT]

# wire parasitics only depend on the placement, so one corner's views serve every corner
read_lef [tech_lef]
foreach lef [cell_lefs] {
  read_lef $lef
}
read_lef [sram_lef]
foreach lib [cell_libs TT] {
  read_liberty $lib
}
read_liberty [sram_lib]
if {$design eq "rmi_top"} {
  foreach partition $partitions {
    read_lef [need_file $pnr_build/$partition/$partition.lef]
    read_liberty [need_file $pnr_build/$partition/${partition}_TT.lib]
  }
}
if {[catch {read_def $layout} message]} {
  stop "cannot read $layout: $message"
}
source [need_file $platform/setRC.tcl]
file mkdir [file dirname $output]
estimate_parasitics -placement -spef_file $output
need_file $output
puts "estimate_spef: $design parasitics from the placement of [file tail $layout] in $output"
finish
