# gatesyn tools/synth.tcl TOP OUT_DIR SOURCES..
lassign $argv top out
set sources [lrange $argv 2 end]
set root [file dirname [file dirname [file normalize [info script]]]]
file mkdir $out
set_thread_count 4

# slow corner, LVT first and SLVT where timing needs it
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    read_liberty [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $root/macros/rmi_sram_1r1w_128x64/rmi_sram_1r1w_128x64_tt.lib

# the fractional sizes are barred as in the layout platform. DFFHQx4 and DFFLQx4 have no scan twin,
# and scan flops come in only at scan insertion, which swaps each DFFHQN for its SDFH twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF*}

# A0 keeps the registers as written, so that the sign-off RTL check can pair them
set revision A0
if {[info exists ::env(SYNTH_REVISION)] && $::env(SYNTH_REVISION) ne ""} {
  set revision $::env(SYNTH_REVISION)
}
set options {}
if {$revision eq "A0"} {
  set_register_policy keep
  set_keep_registers
  set_design_rules -same_polarity -keep_macros
} elseif {$revision in {C0 D0 D1 E0}} {
  # C0 lets a register store its complement, so that fewer flip-flops need an inverter behind QN. The
  # second pass follows the polarities of SYNTH_LIKE
  set_register_policy free
  set_design_rules -keep_macros

  # named resets let synthesis see that the reset synchronizers clear the registers behind them. It
  # otherwise keeps those registers as written for their power-up values, and none can be turned
  set resets {rst_n}
  if {$top eq "rmi_top"} {
    lappend resets presetn
  }
  set_reset_inputs $resets

  # a NOR2 or NAND2 as reset gate takes the inversion that a register's hold loop needs, which
  # would else be an inverter behind QN
  set_reset_gates NOR2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L

  if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    lappend options -like $::env(SYNTH_LIKE)
  }
} else {
  error "no synthesis settings for revision $revision"
}

# the behavioural latch gate is replaced by one integrated gate cell of the kit, which layout
# treats as a clock gate; equivalence proves the two alike
set sources [lsearch -all -inline -not -glob $sources */rmi_clock_gate.sv]
lappend sources $root/tools/rmi_clock_gate.v

# D0 takes the revision field of ID from pairs of tie cells, D1 adds its read-out change, and E0
# carries D1's change with its own mends
set defines {}
if {$revision in {D0 D1 E0}} {
  set sources [lsearch -all -inline -not -glob $sources */rmi_revision_cell.sv]
  lappend sources $root/tools/rmi_revision_cell.v
  lappend defines -define RMI_REVISION_CELLS
}
if {$revision in {D1 E0}} {
  lappend defines -define RMI_REVISION_D1
}
if {$revision eq "E0"} {
  lappend defines -define RMI_REVISION_E0
}

# hardened partitions are black boxes at the top
set boxes {}
if {$top eq "rmi_top"} {
  set boxes {-blackbox rmi_frontend -blackbox rmi_slice}
}
read_rtl -top $top {*}$boxes {*}$defines {*}$sources

# the top's reset registers are copies on purpose, one beside each partition's pins, and C0 would
# join them. Each is named on its own, since a list of all of them would not hold them apart
if {$revision in {C0 D0 D1 E0} && $top eq "rmi_top"} {
  foreach register {frontend_rst_n core_rst_n slice_rst_n[0] slice_rst_n[1] slice_rst_n[2] slice_rst_n[3]} {
    set_dont_touch [get_cells "u_reset_ctrl.$register*"]
  }
}

# C0 gates the clocks of the top's holding registers in the clock-domain crossings and the APB read
# data, which load seldom and else hold through a multiplexer whose loop needs an inverter behind QN
if {$revision in {C0 D0 D1 E0} && $top eq "rmi_top"} {
  set_clock_gating -cells ICGx1_ASAP7_75t_L u_status_cdc.* u_config_cdc.* u_apb_regs.prdata*
}

# constraints of mode func. C0 reads A0's too: gatesyn's reader does not carry a variable from one
# sourced file to the next, which the C0 files need
set ::env(SDC_MODE) func
set constraints $root/constraints/$top.sdc
read_sdc -read_dir /opt/signoff $constraints

# port budgets count from the registers' mean clock arrival, so the estimate of the clock tree must not
# shift them: a zero latency puts the ports and the registers on the same edge
set_clock_latency 0 [all_clocks]

synthesize -effort medium -stages $out/stages {*}$options

write_netlist $out/netlist.v
if {$revision in {C0 D0 D1 E0}} {
  report_choices > $out/choices.txt
}
write_register_record $out/registers.tsv
file copy -force $constraints $out/$top.sdc

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_check_types > $out/electrical.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt

# cell figures
set figures [dict create cells 0 logic_cells 0 flops 0 latches 0 clock_gates 0 macros 0 slvt 0 area 0.0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[get_property $cell is_macro] || ![string match *_ASAP7_75t_* $name]} {
    dict incr figures macros
    continue
  }
  dict incr figures cells
  dict set figures area [expr {[dict get $figures area] + [get_property $cell area]}]
  if {[string match *_SL $name]} {
    dict incr figures slvt
  }
  if {[string match ICG* $name]} {
    dict incr figures clock_gates
  } elseif {[regexp {^(DFF|SDF)} $name]} {
    dict incr figures flops
  } elseif {[regexp {^(DHL|DLL)} $name]} {
    dict incr figures latches
  }
  if {![get_property $cell is_buffer] && ![string match TIE* $name]} {
    dict incr figures logic_cells
  }
}
dict set figures slvt_share [format %.3f [expr {double([dict get $figures slvt]) / [dict get $figures cells]}]]
dict set figures area [format %.1f [dict get $figures area]]
dict set figures slack_ideal_ps [format %.1f [worst_slack -max]]

# the layout estimate behind FLOW-040 is the figure to steer by
set estimate [open $out/estimate.txt]
set slacks [lmap {- slack} [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]] { set slack }]
close $estimate
dict set figures slack_estimate_ps [format %.1f [tcl::mathfunc::min {*}$slacks]]

set summary [open $out/summary.txt w]
dict for {name value} $figures {
  puts $summary "$name $value"
}
close $summary
