# Placed timing at another period

# Read a placed level with its constraints at CORE_PERIOD
source flow/$::env(LEVEL)/setup.tcl
estimate_parasitics -placement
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
set instances [llength [get_cells *]]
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
close $out
