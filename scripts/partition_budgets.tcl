source [file join [file dirname [info script]] checks.tcl]

set step [optional STEP measure]
switch $step {
  measure { set check_name budget_measure }
  write { set check_name budget_write }
  check { set check_name budgets }
  default {
    set check_name partition_budgets
    stop "STEP is $step, not measure, write or check"
  }
}
set tables [need BUDGETS_TABLES]
set budgets_dir [optional BUDGETS_DIR $root/constraints/c0]

# ports that keep the blocks' own constraints: the clock and test controls, and the scan chains,
# which carry no data in func
set untouched {clk scan_en test_mode}
set kept_patterns {scan_in* scan_out*}

# today's budgets in the blocks' own constraints (ps)
set base_min 0.0
set base_max 720.0

# margins (ps) for what C0 rebuilds. The budgets count from each partition's own mean, so a new
# partition tree moves them only as far as the top's tree is rebalanced to it. B0's register pairs
# across a partition pin sit within 21.5 ps at FF and 37.2 ps at SS, and the port skew bars of 30
# and 50 ps leave about 8 and 13 ps for that. The rest is for the top's wire to a moved pin, a few
# ps at FF and up to about 25 ps at SS on a long route with its buffers
set min_margin 15.0
set max_margin 40.0

proc is_kept {port} {
  foreach pattern $::kept_patterns {
    if {[string match $pattern $port]} {
      return 1
    }
  }
  return [expr {$port in $::untouched}]
}

proc bus_of {port} {
  regsub {\[[0-9]+\]$} $port {} bus
  return $bus
}

# measuring

# a path as the project names it
proc from_root {path} {
  set path [file join [pwd] $path]
  if {[string first $::root/ $path] == 0} {
    return [string range $path [string length $::root/] end]
  }
  return $path
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# data paths of clk at a pin, each {tag arrival from_port} in seconds. A path that an input delay
# launches has no register to name in its tag
proc data_paths {pin side} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^] (.*)$} $tag -> clock rest]} {
          $paths finish
          stop "unread path tag at [get_full_name $pin]: $tag"
        }
        if {$clock ne "clk" || [string match "(clock *" $rest]} {
          continue
        }
        lappend found [list $tag [$path arrival] [string match "*crpr_pin null *" $rest]]
      }
      $paths finish
    }
  }
  return $found
}

# leaf pins and top ports on a boundary pin's net, inside the copy, at the top or in another copy
proc connected {boundary copy copies} {
  set found [dict create inside {} top {} other {}]
  set pins [$boundary connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_hierarchical]} {
      continue
    }
    set level [lindex [split [get_full_name $pin] /] 0]
    if {[$pin is_top_level_port] || $level ni $copies} {
      dict lappend found top $pin
    } elseif {$level eq $copy} {
      dict lappend found inside $pin
    } else {
      dict lappend found other $pin
    }
  }
  $pins finish
  return $found
}

proc drivers {pins} {
  return [lmap pin $pins { if {![$pin is_driver]} continue; set pin }]
}
proc loads {pins} {
  return [lmap pin $pins { if {![$pin is_load]} continue; set pin }]
}

proc tied {pins} {
  foreach pin $pins {
    if {![$pin is_top_level_port] && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      return 1
    }
  }
  return 0
}

# early and late arrival of the rising clock at a register's clock pin
proc clock_edges {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 0] eq "clk" && [lindex $key 2] eq "rise"} {
        dict set times $side $time
      }
    }
  }
  if {[dict size $times] != 2} {
    stop "no early and late clock arrival at [get_full_name $pin]"
  }
  return [list [dict get $times min] [dict get $times max]]
}

# one input, from the earliest arrival at the top's driver ahead of the pin (min) or the latest at
# the loads inside behind it (max)
proc input_budget {ends side mean shift} {
  set inside_loads [loads [dict get $ends inside]]
  set top_drivers [drivers [dict get $ends top]]
  if {[llength [drivers [dict get $ends other]]]} {
    return {direct ""}
  }
  if {[tied $top_drivers]} {
    return {constant ""}
  }
  if {[llength $top_drivers] == 0} {
    return {undriven ""}
  }
  if {[llength $inside_loads] == 0} {
    return {unloaded ""}
  }
  set times {}
  set group data
  foreach pin [expr {$side eq "min" ? $top_drivers : $inside_loads}] {
    foreach path [data_paths $pin $side] {
      lassign $path tag arrival from_port
      if {$from_port} {
        set arrival [expr {$arrival + [dict get $shift $side]}]
        set group port
      }
      lappend times $arrival
    }
  }
  if {[llength $times] == 0} {
    return {unclocked ""}
  }
  return [list $group [ps [expr {[tcl::mathfunc::$side {*}$times] - $mean}]]]
}

# the earliest or latest arrival of clk's data at a pin
proc arrival_bound {pin side bound} {
  set times [lmap path [data_paths $pin $side] { lindex $path 1 }]
  if {![llength $times]} {
    stop "no data arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$bound {*}$times]
}

# each timed path as {endpoint endpoint_pin port group figure}
proc path_figures {ends crossing side mean shift period} {
  set found {}
  foreach end $ends {
    if {[$end is_path_delay] || !([$end is_check] || [$end is_output_delay])} {
      continue
    }
    set slack [$end slack]
    set group data
    if {[$end is_output_delay]} {
      set slack [expr {$side eq "min" ? $slack - [dict get $shift min] : $slack + [dict get $shift max]}]
      set group port
    }

    # the path's pins run from the endpoint back to the clock
    set load ""
    set port ""
    foreach pin [[$end path] pins] {
      if {[dict exists $crossing [get_full_name $pin]]} {
        set port [dict get $crossing [get_full_name $pin]]
        set driver $pin
        break
      }
      set load $pin
    }
    if {$port eq "" || $load eq ""} {
      stop "a path to [get_full_name [$end pin]] passes no output that was searched through"
    }
    if {$side eq "min"} {
      set figure [expr {$slack + $mean - [arrival_bound $load min max]}]
    } else {
      set figure [expr {$period + $mean - $slack - [arrival_bound $driver max min]}]
    }
    lappend found [list [get_full_name [$end pin]] [$end pin] $port $group $figure]
  }
  return $found
}

# the outputs of one copy, from the worst paths through them to each endpoint of the top. A hold
# figure takes the arrival at the load outside, behind the pin, and a setup figure the arrival at
# the driver inside, ahead of it, so that the wire between counts against the partition
proc output_budgets {copy outputs side mean shift period} {
  set found {}
  set crossing {}
  set through {}
  foreach {port ends} $outputs {
    if {[llength [loads [dict get $ends other]]]} {
      dict set found $port {direct ""}
    } elseif {![llength [loads [dict get $ends top]]]} {
      dict set found $port {unloaded ""}
    } elseif {![llength [drivers [dict get $ends inside]]]} {
      dict set found $port {undriven ""}
    } else {
      dict set found $port {unconstrained ""}
      foreach pin [drivers [dict get $ends inside]] {
        dict set crossing [get_full_name $pin] $port
      }
      lappend through [get_pins $copy/$port]
    }
  }
  if {![llength $through]} {
    return $found
  }

  # the worst paths through the outputs to each endpoint, all of them where an endpoint had more
  # than the first search keeps. A search frees the paths of the one before
  set paths [path_figures [find_timing_paths -through $through -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 16 -unique_paths_to_endpoint] $crossing $side $mean $shift $period]
  set count {}
  foreach path $paths {
    dict lappend count [lindex $path 0] [lindex $path 1]
  }
  dict for {name pins} $count {
    if {[llength $pins] < 16} {
      continue
    }
    set paths [lmap path $paths { if {[lindex $path 0] eq $name} continue; set path }]
    set all [path_figures [find_timing_paths -through $through -to [lindex $pins 0] -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] $crossing $side $mean $shift $period]
    if {[llength $all] >= 100000} {
      stop "$name is reached by more than 100000 paths through the outputs of $copy"
    }
    lappend paths {*}$all
  }

  set figures {}
  set groups {}
  foreach path $paths {
    lassign $path name pin port group figure
    if {![dict exists $figures $port] || ($side eq "min" ? $figure < [dict get $figures $port] : $figure > [dict get $figures $port])} {
      dict set figures $port $figure
    }
    if {$group eq "port"} {
      dict set groups $port port
    }
  }
  dict for {port figure} $figures {
    dict set found $port [list [expr {[dict exists $groups $port] ? "port" : "data"}] [ps $figure]]
  }
  return $found
}

proc measure {instances corner sdc} {
  set side [expr {$corner eq "FF" ? "min" : "max"}]
  if {abs([ps 1e-12] - 1.0) > 1e-6} {
    stop "the session's time unit is not 1 ps"
  }
  set period [sta::time_ui_sta [get_property [get_clocks clk] period]]

  # the blocks apply their own uncertainty to what the budgets leave them
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  # mean clock arrival of each copy's registers and of the top's own, each register midway between
  # early and late as the budgets' reference counts it. The memories are macros there and stay out
  set latencies [::clock_arrival::latencies $::sram]
  if {![dict exists $latencies clk]} {
    stop "no register is clocked by clk"
  }
  set arrivals {}
  dict for {pin corners} [dict get $latencies clk] {
    set level [lindex [split [get_full_name $pin] /] 0]
    if {![dict exists $instances $level]} {
      set level top
    }
    dict lappend arrivals $level [list $pin [lindex [dict values $corners] 0]]
  }
  set means {}
  foreach level [concat [lsort [dict keys $instances]] top] {
    if {![dict exists $arrivals $level]} {
      stop "no register of $level is clocked by clk"
    }
    set times [lmap item [dict get $arrivals $level] { lindex $item 1 }]
    dict set means $level [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "  %s: %d registers, mean clock arrival %.1f ps" $level [llength $times] [ps [dict get $means $level]]]
  }

  # the top's port budgets count from its own registers in its own sign-off, where the partitions are
  # views, but the flat session's reference is the register nearest the mean of every level. Paths
  # from and to the top's ports are moved by the difference
  set chosen [lsort -unique [lmap name [array names ::clock_arrival::chosen clk,*] { set ::clock_arrival::chosen($name) }]]
  if {[llength $chosen] != 1} {
    stop "the top's constraints name [llength $chosen] reference registers for clk, not one"
  }
  set top_mean [dict get $means top]
  set ranked [lmap item [dict get $arrivals top] {
    lassign $item pin time
    list [expr {abs($time - $top_mean)}] [get_full_name $pin] $pin
  }]
  set own [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  lassign [clock_edges [lindex $chosen 0]] flat_early flat_late
  lassign [clock_edges $own] own_early own_late
  set shift [dict create min [expr {$own_early - $flat_early}] max [expr {$own_late - $flat_late}]]
  puts [format "  the top's ports count from %s (%.1f to %.1f ps), not %s (%.1f to %.1f ps)" \
    [get_full_name $own] [ps $own_early] [ps $own_late] [get_full_name [lindex $chosen 0]] [ps $flat_early] [ps $flat_late]]

  set copies [dict keys $instances]
  set rows {}
  foreach copy [lsort $copies] {
    set partition [dict get $instances $copy]
    set mean [dict get $means $copy]
    set outputs {}
    foreach boundary [get_pins -of_objects [get_cells $copy]] {
      set port [get_name $boundary]
      if {[is_kept $port]} {
        continue
      }
      set direction [get_property $boundary direction]
      set ends [connected $boundary $copy $copies]
      if {$direction eq "input"} {
        lassign [input_budget $ends $side $mean $shift] group value
        lappend rows [list $partition $copy $port input $group $value]
      } elseif {$direction eq "output"} {
        lappend outputs $port $ends
      } else {
        stop "$copy/$port is $direction"
      }
    }
    dict for {port result} [output_budgets $copy $outputs $side $mean $shift $period] {
      lappend rows [list $partition $copy $port output {*}$result]
    }
  }

  # the table, in place only once complete
  file mkdir $::tables
  set path $::tables/$corner.tsv
  set channel [open $path.part w]
  puts $channel "layout\t[from_root $::pnr_build]"
  puts $channel "digest\t[layout_digest [need_file $::pnr_build/rmi_top/final.def]]"
  puts $channel "sdc\t[from_root $sdc]"
  puts $channel "corner\t$corner"
  dict for {level mean} $means {
    puts $channel [format "mean\t%s\t%.3f" $level [ps $mean]]
  }
  foreach row $rows {
    lassign $row partition copy port direction group value
    if {$value ne ""} {
      set value [format %.3f $value]
    }
    puts $channel [join [list pin $partition $copy $port $direction $group $value] \t]
  }
  puts $channel "end\t[llength $rows]"
  close $channel
  file rename -force $path.part $path

  # summary by partition, direction and group
  set counts {}
  foreach row $rows {
    lassign $row partition copy port direction group value
    dict lappend counts "$partition $direction $group" $value
  }
  foreach key [lsort [dict keys $counts]] {
    set values [lsearch -all -inline -not -exact [dict get $counts $key] ""]
    set text [format "%s: %d pins" $key [llength [dict get $counts $key]]]
    if {[llength $values]} {
      append text [format ", %s from %.1f to %.1f ps" $side [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    pass $text
  }
  if {[lsearch -index 4 $rows data] < 0} {
    fail "no pin could be measured"
  }
  puts "  table $path"
}

# reading the tables

# both corners' tables as {partition port} -> {direction group min max min_copy max_copy}, with the
# least FF figure and the greatest SS figure over the copies
proc read_tables {} {
  set pins {}
  set digests {}
  foreach corner {FF SS} {
    set path [need_file $::tables/$corner.tsv]
    set channel [open $path]
    set number 0
    set seen {}
    while {[gets $channel line] >= 0} {
      incr number
      set fields [split $line \t]
      set kind [lindex $fields 0]
      if {$kind in {layout digest sdc corner} && [llength $fields] == 2} {
        dict set seen $kind [lindex $fields 1]
        continue
      }
      if {$kind eq "mean" && [llength $fields] == 3 && [string is double -strict [lindex $fields 2]]} {
        continue
      }
      if {$kind eq "end" && [llength $fields] == 2} {
        dict set seen end [lindex $fields 1]
        continue
      }
      if {[dict exists $seen end]} {
        close $channel
        stop "$path line $number follows its end line"
      }
      if {$kind ne "pin" || [llength $fields] != 7} {
        close $channel
        stop "$path line $number is not a table line: $line"
      }
      lassign $fields - partition copy port direction group value
      if {$value ne "" && ![string is double -strict $value]} {
        close $channel
        stop "$path line $number has no figure: $line"
      }
      set key [list $partition $port]
      if {![dict exists $pins $key]} {
        dict set pins $key [dict create direction $direction group $group min "" max "" min_copy "" max_copy ""]
      }
      set entry [dict get $pins $key]
      if {[dict get $entry direction] ne $direction} {
        close $channel
        stop "$partition $port is [dict get $entry direction] and $direction in the tables"
      }
      if {$value ne ""} {
        if {$group ni {data port}} {
          close $channel
          stop "$path line $number has a figure for a $group pin"
        }
        if {[dict get $entry group] ni {data port} || $group eq "port"} {
          dict set entry group $group
        }
        set side [expr {$corner eq "FF" ? "min" : "max"}]
        set old [dict get $entry $side]
        if {$old eq "" || ($side eq "min" ? $value < $old : $value > $old)} {
          dict set entry $side $value
          dict set entry ${side}_copy $copy
        }
      }
      dict set pins $key $entry
      dict incr seen rows
    }
    close $channel
    if {![dict exists $seen end] || ![dict exists $seen rows] || [dict get $seen end] != [dict get $seen rows]} {
      stop "$path is cut short: its end line does not count its pins"
    }
    foreach kind {layout digest sdc corner} {
      if {![dict exists $seen $kind]} {
        stop "$path has no $kind line"
      }
    }
    if {[dict get $seen corner] ne $corner} {
      stop "$path holds corner [dict get $seen corner]"
    }
    dict set digests $corner [dict get $seen digest]
    set source $seen
  }
  if {[dict get $digests FF] ne [dict get $digests SS]} {
    stop "the FF and SS tables were measured on different layouts"
  }
  if {![dict size $pins]} {
    stop "the tables hold no pin"
  }
  return [list $source $pins]
}

# a figure as a budget (ps)
proc budget {side figure} {
  if {$side eq "min"} {
    set value [expr {$figure - $::min_margin}]
    if {$figure >= 0 && $value < 0} {
      set value 0
    }
    return [expr {int(floor($value))}]
  }
  return [expr {int(ceil(min($figure + $::max_margin, $::base_max)))}]
}

proc sdc_command {direction} {
  return [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
}

proc port_pattern {port} {
  return [expr {[string match {*\[*} $port] ? "\{$port\}" : $port}]
}

# writing

# a bus whose bits' budgets spread over more than this (ps) is written bit by bit
set bit_spread 20

proc write_budgets {} {
  lassign [read_tables] source pins
  file mkdir $::budgets_dir
  set partitions [lsort -unique [lmap key [dict keys $pins] { lindex $key 0 }]]
  foreach partition $partitions {
    set buses {}
    set kept {}
    set passing {}
    set widths {}
    dict for {key entry} $pins {
      lassign $key name port
      if {$name ne $partition} {
        continue
      }
      dict incr widths [bus_of $port]
      dict with entry {
        if {$group ni {data port}} {
          dict lappend kept [list $group $direction] $port
          continue
        }
        if {$group eq "port"} {
          lappend passing [bus_of $port]
        }
        dict lappend buses [list $direction [bus_of $port]] [list $port $group $min $max $min_copy $max_copy]
      }
    }

    set lines {}
    foreach direction {input output} {
      lappend lines "" "# [expr {$direction eq "input" ? "inputs" : "outputs"}]"
      foreach key [lsort [dict keys $buses]] {
        lassign $key bus_direction bus
        if {$bus_direction ne $direction} {
          continue
        }
        set bits [dict get $buses $key]
        foreach side {min max} index {2 3} {
          set values {}
          set figures {}
          foreach bit $bits {
            if {[lindex $bit $index] ne ""} {
              dict set values [lindex $bit 0] [budget $side [lindex $bit $index]]
              lappend figures [lindex $bit $index]
            }
          }
          if {![dict size $values]} {
            continue
          }
          set budgets [dict values $values]
          set least [tcl::mathfunc::min {*}$budgets]
          set greatest [tcl::mathfunc::max {*}$budgets]
          set figures [lsort -real $figures]
          set text [format "  %-12s %-6s %-12s -%s %4d pins: top gives %6.1f, median %6.1f, %6.1f ps; budget %4d to %4d ps" \
            $partition $direction $bus $side [llength $figures] [lindex $figures 0] \
            [lindex $figures [expr {[llength $figures] / 2}]] [lindex $figures end] $least $greatest]
          set whole [expr {[llength $bits] == [dict get $widths $bus]}]
          if {$whole && ($greatest - $least <= $::bit_spread || [dict size $values] == 1)} {
            set value [expr {$side eq "min" ? $least : $greatest}]
            set pattern [expr {[string match {*\[*} [lindex $bits 0 0]] ? "$bus\[*\]" : $bus}]
            lappend lines "[sdc_command $direction] {*}\$outside -$side $value \[get_ports [port_pattern $pattern]\]"
            append text ", one line"
          } else {
            foreach port [lsort -dictionary [dict keys $values]] {
              lappend lines "[sdc_command $direction] {*}\$outside -$side [dict get $values $port] \[get_ports [port_pattern $port]\]"
            }
            append text ", bit by bit"
          }
          puts $text
        }
      }
    }

    set path $::budgets_dir/${partition}_budgets.sdc
    set channel [open $path.part w]
    puts $channel [header $partition $source $kept [lsort -unique $passing] $widths]
    puts $channel [join $lines \n]
    close $channel
    file rename -force $path.part $path
    pass "$partition: [llength [lsearch -all $lines set_*]] budget lines in $path"
  }
}

# pins that keep the block's own budgets
set kept_reasons {
  {constant input} "tied to a constant in the top"
  {unloaded input} "read by nothing inside"
  {unloaded output} "read by nothing in the top"
  {undriven input} "driven by nothing in the top"
  {undriven output} "driven by nothing inside"
  {direct input} "driven straight from another partition, where a budget on each side would count the same delay twice"
  {direct output} "wired straight to another partition, where a budget on each side would count the same delay twice"
  {unclocked input} "which no data of clk reaches"
  {unconstrained output} "on no timed path in the top"
}

# comment lines of at most 100 columns
proc comment {text} {
  set lines {}
  set line "#"
  foreach word [split [string trim [regsub -all {\s+} $text " "]] " "] {
    if {[string length "$line $word"] > 100} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return [join $lines \n]
}

proc header {partition source kept passing widths} {
  set layout [dict get $source layout]
  set sdc [dict get $source sdc]
  set paragraphs [list \
    "written by scripts/partition_budgets.tcl from the layouts in $layout (rmi_top final.def\
    [string range [dict get $source digest] 0 11]), timed flat with every copy of $partition and each\
    level's extracted parasitics under $sdc in mode func with propagated clocks. Minimums are taken\
    at FF with the early derates and maximums at SS with the late ones." \
    "An input's minimum is the least, over the copies of $partition, of its earliest data arrival at\
    the pin less the mean clock arrival at the copy's registers. Its maximum is the greatest of the\
    latest arrival less the same mean. An output's minimum is the shortest delay from the pin to a\
    capturing register, less that register's clock arrival and hold time, plus the copy's mean, so a\
    positive value is hold that the top already holds. Its maximum is the longest delay from the pin\
    plus the setup time, less the capture clock's arrival, plus the mean." \
    "A minimum is then lowered by [format %.0f $::min_margin] ps, though not below 0 where the top\
    gives 0 or more, and a maximum is raised by [format %.0f $::max_margin] ps and kept at most\
    [format %.0f $::base_max] ps, for what C0 rebuilds."]
  if {[llength $passing]} {
    lappend paragraphs "[join $passing {, }] pass straight to or from the top's pins, so they count\
      from the top's own port budgets against the mean of its own registers, as its sign-off times\
      them."
  }
  set notes {}
  dict for {key ports} $kept {
    set names {}
    foreach port [lsort -dictionary -unique $ports] {
      set bus [bus_of $port]
      set width [llength [lmap other $ports { if {[bus_of $other] ne $bus} continue; set other }]]
      lappend names [expr {[dict get $widths $bus] == $width ? $bus : $port}]
    }
    lappend notes "[join [lsort -unique $names] {, }] ([dict get $::kept_reasons $key])"
  }
  set text "The block's own 0 and [format %.0f $::base_max] ps stand on the clock, test and scan ports"
  if {[llength $notes] == 1} {
    append text ", and on [lindex $notes 0]"
  } elseif {[llength $notes] > 1} {
    append text ", and on [join [lrange $notes 0 end-1] {, }] and [lindex $notes end]"
  }
  lappend paragraphs "$text."
  return [join [lmap paragraph $paragraphs { comment $paragraph }] "\n#\n"]
}

# checking

# the committed lines of each partition, {direction side bus index value line} in file order
proc read_budgets {partitions} {
  set found {}
  foreach partition $partitions {
    set path [need_file $::budgets_dir/${partition}_budgets.sdc]
    set channel [open $path]
    set number 0
    set lines {}
    while {[gets $channel line] >= 0} {
      incr number
      if {[regexp {^\s*(#.*)?$} $line]} {
        continue
      }
      if {![regexp {^set_(input|output)_delay \{\*\}\$outside -(min|max) (-?[0-9]+(?:\.[0-9]+)?) \[get_ports \{?([A-Za-z_][A-Za-z0-9_]*)(?:\[(\*|[0-9]+)\])?\}?\]$} \
        $line -> direction side value bus index]} {
        close $channel
        stop "$path line $number is not a budget line: $line"
      }
      lappend lines [list $direction $side $bus $index $value $number]
    }
    close $channel
    if {![llength $lines]} {
      stop "$path sets no budget"
    }
    dict set found $partition $lines
  }
  return $found
}

proc check_budgets {} {
  lassign [read_tables] source pins
  puts "port budgets in [from_root $::budgets_dir] against the layouts in [dict get $source layout]\
    (rmi_top final.def [string range [dict get $source digest] 0 11])"
  set partitions [lsort -unique [lmap key [dict keys $pins] { lindex $key 0 }]]
  set committed [read_budgets $partitions]

  # each pin's budget from the last line that names it, else the block's own
  set members {}
  dict for {key entry} $pins {
    lassign $key partition port
    dict lappend members [list $partition [dict get $entry direction] [bus_of $port]] $port
  }
  set effective {}
  dict for {partition lines} $committed {
    foreach line $lines {
      lassign $line direction side bus index value number
      set ports {}
      if {[dict exists $members [list $partition $direction $bus]]} {
        set ports [dict get $members [list $partition $direction $bus]]
      }
      if {$index eq ""} {
        set ports [lsearch -all -inline -exact $ports $bus]
      } elseif {$index ne "*"} {
        set ports [lsearch -all -inline -exact $ports "$bus\[$index\]"]
      }
      if {![llength $ports]} {
        fail "${partition}_budgets.sdc line $number names no $direction of $partition in the top"
      }
      foreach port $ports {
        dict set effective [list $partition $port $side] $value
      }
    }
  }

  set misses {}
  set headroom {}
  set counted {}
  dict for {key entry} $pins {
    lassign $key partition port
    foreach side {min max} {
      set figure [dict get $entry $side]
      if {$figure eq ""} {
        continue
      }
      set pin [dict get $entry ${side}_copy]/$port
      set base [expr {$side eq "min" ? $::base_min : $::base_max}]
      set value $base
      if {[dict exists $effective [list $partition $port $side]]} {
        set value [dict get $effective [list $partition $port $side]]
      }
      set room [expr {$side eq "min" ? $figure - $value : $value - $figure}]
      set bus [list $partition [dict get $entry direction] $side [bus_of $port]]
      if {$room < 0} {
        dict lappend misses $bus [list $room $pin $value $figure]
      }
      if {![dict exists $headroom $bus] || $room < [lindex [dict get $headroom $bus] 0]} {
        dict set headroom $bus [list $room $pin]
      }
      dict incr counted $bus
    }
  }

  foreach key [lsort [dict keys $counted]] {
    lassign $key partition direction side bus
    set pins_counted [dict get $counted $key]
    if {[dict exists $misses $key]} {
      set worst [lindex [lsort -real -index 0 [dict get $misses $key]] 0]
      lassign $worst room pin value figure
      fail [format "%s %s %s -%s: %d of %d pins miss, worst %s with %g ps against %.1f ps that the top gives" \
        $partition $direction $bus $side [llength [dict get $misses $key]] $pins_counted $pin $value $figure]
    } else {
      lassign [dict get $headroom $key] room pin
      pass [format "%s %s %s -%s: %d pins, least room %.1f ps at %s" $partition $direction $bus $side $pins_counted $room $pin]
    }
  }
}

switch $step {
  measure {
    source [file join [file dirname [info script]] flat.tcl]
    set corner [need CORNER]
    if {$corner ni {FF SS}} {
      stop "CORNER is $corner: FF gives the minimum budgets and SS the maximum"
    }
    if {[optional FLAT_SOURCE routed] eq "placed"} {
      stop "placed netlists have no clock tree, so no budget can be measured"
    }
    puts "budget_measure: rmi_top flat at $corner in mode func from"
    set instances [load_flat $corner func]
    measure $instances $corner [optional FLAT_SDC $constraints_dir/rmi_top.sdc]
  }
  write { write_budgets }
  check { check_budgets }
}
finish
