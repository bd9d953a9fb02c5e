source [file join [file dirname [info script]] common.tcl]
read_db $build/6_place.odb
read_sdc $::env(SDC)

set block [ord::get_db_block]

# net on a pin or port, made if missing
proc net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $term connect $net
  }
  return $net
}

# scan flops by clock, with their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks {}
  foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
    lappend clocks [get_full_name $clock]
  }
  if {[llength $clocks] != 1} {
    error "scan flop [$inst getName] is clocked by '$clocks', not by one clock"
  }
  lassign [$inst getLocation] x y
  dict lappend flops [lindex $clocks 0] [list $inst $x $y]
}

# chains of each clock: equal shares of its flops in columns from west to east, each
# column walked in bands from south to north, alternately east and west within a band
set band [expr {int($scan_band * 1000)}]
set chain $scan_first_chain
foreach {clock count} $scan_chains {
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set total [llength $members]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set column {}
    foreach member [lrange $members $first $last] {
      lassign $member inst x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend column [list $inst $row $key]
    }
    set column [lsort -integer -index 2 $column]
    set column [lsort -integer -index 1 $column]

    set previous [net_of [$block findBTerm "scan_in\[$chain\]"] "scan_in\[$chain\]"]
    foreach member $column {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] [$block makeNewNetName]]
    }

    # the scan output leaves its tie-off for the last flop's output
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tie [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [llength [$tie getITerms]] == 1} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$tie getITerms]] == 0} {
        odb::dbNet_destroy $tie
      }
    }
    puts "chain $chain: $clock, [llength $column] flops"
    incr chain
  }
}

save_stage 7_stitch
