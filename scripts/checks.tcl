set check_name check
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}
proc finish {} {
  if {[llength $::failures] > 0} {
    puts "$::check_name: [llength $::failures] miss(es)"
    exit 1
  }
  puts "$::check_name: pass"
  exit 0
}
proc stop {message} {
  fail $message
  finish
}
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}
proc need_file {path} {
  if {![file exists $path] || [file size $path] == 0} {
    stop "missing or empty $path"
  }
  return $path
}
proc optional {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
set platform [need FLOW_HOME]/platforms/asap7
set pnr_build [optional LAYOUT_BUILD $root/build/pnr]

# A0, or a later revision with its own constraints and sign-off runs
set revision [optional REVISION A0]
if {$revision ni {A0 B0 C0 D0 D1 E0}} {
  stop "unknown revision $revision"
}
set constraints_dir [dict get [dict create A0 $root/constraints B0 $root/eco/constraints C0 $root/constraints/c0 \
  D0 $root/constraints/c0 D1 $root/constraints/c0 E0 $root/constraints/c0] $revision]
set signoff_suffix [dict get {A0 "" B0 _b0 C0 _c0 D0 _d0 D1 _d1 E0 _e0} $revision]
set sram rmi_sram_1r1w_128x64
set partitions {rmi_frontend rmi_slice}

# a level that the revision takes from an earlier one, as D1 takes D0's slice, names its own layout
# folder and sign-off configuration
proc level_build {design} {
  return [optional LAYOUT_BUILD_$design $::pnr_build]
}
proc signoff_config {design} {
  return [optional SIGNOFF_CONFIG_$design $design$::signoff_suffix]
}

# kit views
proc tech_lef {} {
  return [need_file $::platform/lef/asap7_tech_1x_201209.lef]
}
proc cell_lefs {} {
  set lefs {}
  foreach vt {L SL} {
    lappend lefs [need_file $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  return $lefs
}
proc cell_libs {corner} {
  set libs {}
  foreach vt {LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      lappend libs [need_file $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz]
    }
    lappend libs [need_file $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
    lappend libs [need_file $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  return $libs
}

# the memory has one typical view, read at every corner
proc sram_lef {} {
  return [need_file $::root/macros/$::sram/$::sram.lef]
}
proc sram_lib {} {
  return [need_file $::root/macros/$::sram/${::sram}_tt.lib]
}

# extracted parasitics of a level at one corner: sign-off's, else the flow's own, each only when
# it was extracted from this very layout, which the digest of the layout's DEF decides
proc layout_digest {path} {
  return [lindex [exec sha256sum $path] 0]
}
proc extracted_spef {design corner layout} {
  if {![file exists $layout]} {
    puts "note: $layout is missing, so no parasitics can be matched to it"
    return {}
  }
  set digest [layout_digest $layout]
  set signoff_build [optional SIGNOFF_BUILD $::root/build/signoff]/[signoff_config $design]
  set found [lsearch -all -inline -nocase [glob -nocomplain $signoff_build/parasitics/*.spef] "*$corner*"]
  if {[llength $found] == 1 && [file exists $signoff_build/layout/final.def]} {
    if {[layout_digest $signoff_build/layout/final.def] eq $digest} {
      return [list [lindex $found 0] "sign-off's extraction"]
    }
    puts "note: sign-off's parasitics of $design describe another layout than $layout"
  }
  set spef [file rootname $layout].spef
  if {[file exists $spef] && [file size $spef] > 0 && [file exists $spef.layout]} {
    set channel [open $spef.layout]
    set recorded [string trim [read $channel]]
    close $channel
    if {$recorded eq $digest} {
      return [list $spef "the flow's extraction by sign-off's engine"]
    }
    puts "note: $spef describes another layout than $layout"
  }
  return {}
}
