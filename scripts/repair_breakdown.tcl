# Repair buffers of a routed level by the step that named them, with the wire length and fanout of
# the net that each drives: DB names a level's finished database. Prints one table of counts.
set db_path $::env(DB)
if {![file exists $db_path]} {
  puts "FAIL no database $db_path"
  exit 1
}
read_db $db_path
set block [ord::get_db_block]
set kinds {rebuffer load_slew max_length max_cap split wire}
set length_bins {10 30 60 100}
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^([a-z_]+?)(\d+)$} [$inst getName] -> kind]} {
    continue
  }
  if {[lsearch -exact $kinds $kind] < 0} {
    continue
  }
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "" || $net eq "NULL"} {
    puts "FAIL $kind [$inst getName] drives no net"
    exit 1
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / 1000.0}]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
    }
  }
  incr fanout [llength [$net getBTerms]]
  set bin ">[lindex $length_bins end]"
  foreach edge $length_bins {
    if {$length < $edge} {
      set bin "<$edge"
      break
    }
  }
  set fan [expr {$fanout <= 1 ? "1" : ($fanout <= 4 ? "2-4" : ($fanout <= 16 ? "5-16" : ">16"))}]
  dict incr counts "$kind length $bin"
  dict incr counts "$kind fanout $fan"
  dict incr counts "$kind all"
  incr total
}
puts "repair buffers in $db_path: $total"
foreach key [lsort [dict keys $counts]] {
  puts [format "  %-28s %6d" $key [dict get $counts $key]]
}
