# Timing at another period

# Read a level with its constraints at CORE_PERIOD
# A routed level is timed with its propagated clocks on its extracted wires
# (SPEF_FILE), a placed one on wires estimated from placement.
if {[info exists ::env(SPEF_FILE)]} {
  set ::clock_tree_built 1
}
source flow/$::env(LEVEL)/setup.tcl
if {[info exists ::env(SPEF_FILE)]} {
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_FILE)
  }
} else {
  estimate_parasitics -placement
}
puts "period: $::env(LEVEL) at $::env(CORE_PERIOD) ps"

# Count the failing ends by the unit that holds them
set groups [dict create]
set ends 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} continue
  if {$slack >= 0} continue
  incr ends
  set name [get_full_name $pin]
  set parts [split $name /.]
  set unit [lindex $parts 0]
  if {[string match u_* $unit] && [llength $parts] > 2} {
    set unit [join [lrange $parts 0 1] .]
  }
  set unit [regsub -all {\[[0-9]+\]} $unit {}]
  dict update groups $unit entry {
    if {![info exists entry]} {
      set entry [list 0 0.0]
    }
    lassign $entry count worst
    set entry [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
  }
}

# Report the figures
set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
# Count the instances that an ECO may change, fill and taps aside
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isFiller] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
  incr instances
}
set out [open $::env(REPORT_FILE) w]
foreach channel [list stdout $out] {
  puts $channel "period_ps $::env(CORE_PERIOD)"
  puts $channel "setup_wns_ps [format %.1f $wns]"
  puts $channel "setup_tns_ps [format %.1f $tns]"
  puts $channel "failing_ends $ends"
  puts $channel "instances $instances"
  puts $channel "eco_allowance_instances [expr {int(0.04 * $instances)}]"
  dict for {unit entry} $groups {
    lassign $entry count worst
    puts $channel "group $unit ends $count worst_ps [format %.1f $worst]"
  }
}

# Estimate the ECO's size by a trial repair
# The repair is made in this session only, on wires estimated from the
# placement, and is never written. It counts the instances that it adds or
# resizes, against the 4% that the final revision may change. It runs only
# where some end fails on the level's own wires: a routed level that meets
# the period there gives a setup repair nothing to do, while wires
# estimated from its placement can fail hundreds of ends that the extracted
# ones meet (the routed top: 718 ends, and a repair that ran past 28
# minutes without an end).
if {[info exists ::env(TRIAL_REPAIR)] && $::env(TRIAL_REPAIR) && $ends == 0} {
  foreach channel [list stdout $out] {
    puts $channel "trial_skipped no end fails on the level's own wires"
    puts $channel "trial_added 0"
    puts $channel "trial_resized 0"
    puts $channel "trial_changed_pct 0.00"
  }
} elseif {[info exists ::env(TRIAL_REPAIR)] && $::env(TRIAL_REPAIR)} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0
  set added 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set trial_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
  foreach channel [list stdout $out] {
    puts $channel "trial_added $added"
    puts $channel "trial_resized $resized"
    puts $channel "trial_changed_pct [format %.2f [expr {100.0 * ($added + $resized) / $instances}]]"
    puts $channel "trial_setup_wns_ps [format %.1f $trial_wns]"
  }
}
close $out
