source [file join [file dirname [info script]] common.tcl]
read_db $build/4_power.odb
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]

# every flop but the synchronizer stages becomes a scan flop; the scan twin has more pins,
# so each flop is made anew under its own name and keeps its nets
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]
      || [regexp $scan_exclude $name]} {
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# clock gates open in test mode; the tie cells that held the test enables of gates that synthesis
# added go with their last load
set freed {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $test_mode} {
      lappend freed [$enable getNet]
      $enable disconnect
      $enable connect $test_mode
    }
  }
}
foreach net [lsort -unique $freed] {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $net
  }
}

global_connect
save_stage 5_scan
