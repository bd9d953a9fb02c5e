source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] flat.tcl]
set check_name hierarchy_clock

set corner [need CORNER]
set mode [optional MODE func]
if {[optional FLAT_SOURCE routed] eq "placed"} {
  stop "placed netlists have no clock tree, so insertion and skew cannot be measured"
}
puts "hierarchy_clock: rmi_top flat at $corner in mode $mode from"
set instances [load_flat $corner $mode]

# port skew bar: 5% of the period at the slow corner, 30 ps at the fast one
set period [get_property [get_clocks clk] period]
set bar [expr {$corner eq "FF" ? 30.0 : 0.05 * $period}]

# clock arrival at every register and memory clock pin of clk, by level; pclk reaches the
# top alone and crosses to clk only through synchronizers
proc level_of {name} {
  set prefix [lindex [split $name /] 0]
  return [expr {[dict exists $::instances $prefix] ? $prefix : "top"}]
}
set arrival {}
set sinks [all_registers -clock [get_clocks clk] -clock_pins]
set memories [get_cells -hierarchical -quiet -filter "ref_name == $sram" *]
foreach memory $memories {
  lappend sinks {*}[get_pins -of_objects $memory -filter "name == clk0 || name == clk1"]
}
foreach pin $sinks {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
    continue
  }
  dict set arrival [get_full_name $pin] $time
}
if {[dict size $arrival] == 0} {
  stop "no clock arrival measured"
}

# arrival at the first cells behind each partition's clock pin
proc boundary {instance} {
  set times {}
  foreach pin [get_pins -quiet -of_objects [get_nets $instance/clk]] {
    if {[string match $instance/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $times] == 0} {
    stop "cannot find the clock inside $instance"
  }
  return [tcl::mathfunc::min {*}$times]
}
proc spread {times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

puts [format "%-12s %7s %9s %9s %9s %9s %6s" level sinks "pin (ps)" "min" "mean" "max" "skew"]
dict for {name time} $arrival {
  dict lappend by_level [level_of $name] $time
}
foreach level [concat [lsort [dict keys $instances]] top] {
  if {![dict exists $by_level $level]} {
    fail "no clock sinks measured in $level"
    continue
  }
  lassign [spread [dict get $by_level $level]] low mean high
  set entry [expr {$level eq "top" ? 0.0 : [boundary $level]}]
  puts [format "%-12s %7d %9.1f %9.1f %9.1f %9.1f %6.1f" $level [llength [dict get $by_level $level]] \
    $entry $low $mean $high [expr {$high - $low}]]
  if {$level ne "top"} {
    dict set insertion $level [list $entry [expr {$mean - $entry}]]
  }
}
dict for {level pair} $insertion {
  lassign $pair entry inside
  puts [format "insertion of %s: %.1f ps from the clock port to its pin, %.1f ps inside" $level $entry $inside]
}
lassign [spread [dict get $by_level top]] low mean high
puts [format "insertion of rmi_top's own tree: %.1f ps mean" $mean]

# pairs of registers that talk across a partition boundary, a partition at a time so that
# paths through one partition's pins never crowd out another's at a shared endpoint
set pairs {}
dict for {instance partition} $instances {
  set boundary_pins {}
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    if {![regexp {/(clk|scan_\w+|test_mode)(\[\d+\])?$} [get_full_name $pin]]} {
      lappend boundary_pins $pin
    }
  }
  set ends [find_timing_paths -through $boundary_pins -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 8 -unique_paths_to_endpoint]
  foreach end $ends {
    if {![$end is_check]} {
      continue
    }
    set capture [get_full_name [[$end target_clk_path] pin]]
    if {![dict exists $arrival $capture]} {
      continue
    }

    # a path's pins begin at the clock port, so the launching register is the first sink on it
    set launch ""
    foreach pin [lreverse [[$end path] pins]] {
      if {[dict exists $arrival [get_full_name $pin]]} {
        set launch [get_full_name $pin]
        break
      }
    }
    if {$launch eq "" || [level_of $launch] eq [level_of $capture]} {
      continue
    }
    dict set pairs "$launch $capture" [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
  }
}
if {[dict size $pairs] == 0} {
  stop "no register pairs found across the partition boundaries"
}

set over {}
set worst 0.0
dict for {key skew} $pairs {
  lassign $key launch capture
  dict lappend crossing "[level_of $launch] -> [level_of $capture]" $skew
  if {abs($skew) > abs($worst)} {
    set worst $skew
    set worst_pair $key
  }
  if {abs($skew) > $bar} {
    lappend over [list $skew $launch $capture]
  }
}
puts [format "%-26s %6s %9s %9s" crossing pairs "min (ps)" "max (ps)"]
foreach key [lsort [dict keys $crossing]] {
  set skews [dict get $crossing $key]
  puts [format "%-26s %6d %9.1f %9.1f" $key [llength $skews] [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
}
set text [format "%d register pairs across partition pins, worst skew %.1f ps (%s), bar %.1f ps" \
  [dict size $pairs] $worst [join $worst_pair " -> "] $bar]
if {[llength $over] > 0} {
  fail "$text, [llength $over] pairs over the bar"
  foreach item [lrange [lsort -real -decreasing -index 0 [lmap item $over {lreplace $item 0 0 [expr {abs([lindex $item 0])}]}]] 0 9] {
    puts [format "     %.1f ps %s -> %s" {*}$item]
  }
} else {
  pass $text
}
finish
