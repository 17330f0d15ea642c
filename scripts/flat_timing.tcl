# Flat timing across the levels

if {![info exists cores]} {
  source scripts/flat_design.tcl
}
set mode $::env(SIGNOFF_MODE)
set report [open $::env(REPORT_FILE) w]
set paths_file [file rootname $::env(REPORT_FILE)]_paths.txt
close [open $paths_file w]
set faults 0

proc note {line} {
  global report
  puts "flat: $line"
  puts $report $line
}

proc fail {rule message} {
  global faults report
  puts "check: FAIL $rule: $message"
  puts $report "FAIL $rule: $message"
  incr faults
}

proc pass {rule message} {
  global report
  puts "check: pass $rule: $message"
  puts $report "pass $rule: $message"
}

proc ps {seconds} {
  format %+.1f [expr {$seconds * 1e12}]
}

# Name the level that holds a pin
proc region {name} {
  if {[regexp {^(u_core[0-3])/} $name -> core]} {
    return $core
  }
  return top
}

# Find a path's end by name, which is a port at the top and a pin elsewhere
proc terminal {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  get_pins $name
}

# Classify every endpoint by its worst path
# A path crosses a core boundary when it starts in another level than the
# one it ends in. Each endpoint counts once, under the start of its worst path.
proc classify {min_max} {
  set worst {}
  set crossing {}
  foreach pin [sta::endpoints] {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_slack_path $vertex $min_max]
    if {$path eq "NULL" || $path eq ""} continue
    set slack [$path slack]
    if {$slack > 1e-6} continue
    set end [get_full_name $pin]
    set start [get_full_name [[$path start_path] pin]]
    set to [region $end]
    set from [region $start]
    set kind [expr {$from eq $to ? "inside" : "into"}]
    foreach key [list "$to all" "$to $kind"] {
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
    if {$from ne $to} {
      lappend crossing [list $slack $start $end]
    }
  }
  list $worst [lsort -real -index 0 $crossing]
}

# Read a level's own slack for this mode and corner
# Sign-off's report gives each mode and corner. The flow's figures give
# only the func mode, over both corners.
proc level_slack {file min_max} {
  global mode tag
  if {$file eq "" || ![file readable $file]} {
    return ""
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set kind [dict get {max setup min hold} $min_max]
  if {[file extension $file] eq ".json"} {
    if {[regexp "\"${kind}_slack_${mode}_${tag}_ns\": (\[-0-9.eE+\]+)" $text -> value]} {
      return [expr {$value * 1e-9}]
    }
  } elseif {$mode eq "func" && [regexp -line "^${kind}_wns_ps (\\S+)$" $text -> value]} {
    return [expr {$value * 1e-12}]
  }
  return ""
}

# Check that a sign-off report was made on the layout timed here
proc level_layout {file layout} {
  if {[file extension $file] ne ".json"} {
    return 1
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  # A report may list several layouts (a revision's report also lists the
  # base it started from), so take the checksum of this layout's own path.
  foreach {-> path checksum} [regexp -all -inline {"([^"]*6_final\.def)": "([0-9a-f]{64})"} $text] {
    if {$path eq $layout} {
      return [expr {[file readable $layout] && [lindex [exec sha256sum $layout] 0] eq $checksum}]
    }
  }
  return 0
}

note "flat timing of $::env(TOP_NETLIST) with four copies of $::env(CORE_NETLIST)"
note "mode $mode, corner $corner, wires from $::env(TOP_SPEF) and $::env(CORE_SPEF)"

# Time the whole chip
# A missed setup or hold anywhere fails, as it would in either level.
foreach min_max {max min} {
  set kind [dict get {max setup min hold} $min_max]
  set worst [sta::worst_slack_cmd $min_max]
  set total [sta::total_negative_slack_cmd $min_max]
  set misses [sta::endpoint_violation_count $min_max]
  if {$worst < 0} {
    fail $kind "worst [ps $worst] ps, total [ps $total] ps over $misses endpoints"
  } else {
    pass $kind "worst [ps $worst] ps"
  }
  report_checks -path_delay $min_max -format full_clock_expanded -digits 1 >> $paths_file

  # Compare each level with its own figures
  lassign [classify $min_max] regions crossing
  if {![dict size $regions]} {
    fail $kind "no endpoint has a $kind path"
    continue
  }
  set found [tcl::mathfunc::min {*}[dict values $regions]]
  if {abs($found - $worst) > 1e-13} {
    fail $kind "the endpoints' worst [ps $found] ps differs from the chip's [ps $worst] ps"
  }
  note "$kind slack by level, ps: level, worst at its endpoints, inside it, from another level, alone, flat less alone"
  foreach level {top u_core0 u_core1 u_core2 u_core3} {
    set own [expr {$level eq "top" ? $::env(TOP_LEVEL_REPORT) : $::env(CORE_LEVEL_REPORT)}]
    set layout [expr {$level eq "top" ? $::env(TOP_LAYOUT) : $::env(CORE_LAYOUT)}]
    set alone [level_slack $own $min_max]
    set line $level
    foreach key [list "$level all" "$level inside" "$level into"] {
      if {[dict exists $regions $key]} {
        append line " " [ps [dict get $regions $key]]
      } else {
        append line " none"
      }
    }
    if {$alone eq "" || ![dict exists $regions "$level all"]} {
      note "$line none none"
      fail compare "no $kind slack of $level for mode $mode at $corner in '$own'"
    } elseif {![level_layout $own $layout]} {
      note "$line [ps $alone] none"
      fail compare "$own was not made on $layout as it is now"
    } else {
      note "$line [ps $alone] [ps [expr {[dict get $regions "$level all"] - $alone}]]"
    }
  }

  # Report the worst paths that cross a core boundary
  note "worst $kind paths across a core boundary, ps: slack, start, end"
  if {![llength $crossing]} {
    fail crossing "no $kind path crosses a core boundary"
  }
  foreach path [lrange $crossing 0 9] {
    lassign $path slack start end
    note "[ps $slack] $start $end"
  }
  foreach path [lrange $crossing 0 2] {
    lassign $path slack start end
    report_checks -path_delay $min_max -from [terminal $start] -to [terminal $end] \
      -format full_clock_expanded -digits 1 >> $paths_file
  }
}

note "the worst path and the worst crossing paths are in full in $paths_file"
close $report
if {$faults} {
  puts "check: $faults faults in flat timing ($mode, $corner)"
  exit 1
}
puts "check: flat timing passes ($mode, $corner)"
exit 0
