# gatesyn tools/eco_map.tcl TOP OUT_DIR MASTERS SOURCES..
lassign $argv top out masters
set sources [lrange $argv 3 end]
file mkdir $out
set_thread_count 4

# the spares are LVT cells of the slow corner's views
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {SIMPLE INVBUF AO OA} {
  read_liberty [glob $kit/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}

# the patch may use the spare masters that the level still holds, and nothing else
set_dont_use *
unset_dont_use $masters
set_port_buffer -none

read_rtl -top $top {*}$sources
synthesize -effort high -goal area

write_netlist -noattr $out/mapped.v
report_cell_usage > $out/cells.txt
