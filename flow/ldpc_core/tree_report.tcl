# Clock tree figures

# Append the spread of clock arrivals at the registers and memories, at the
# slow corner's late edge, to a stage's figures.
proc report_tree_figures {stage file} {
  set arrivals {}
  foreach pin [get_pins -hierarchical {*/CLK */clk}] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lappend arrivals $arrival
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set figures [dict create \
    clock_sinks $count \
    insertion_min_ps [format %.1f [lindex $arrivals 0]] \
    insertion_mean_ps [format %.1f $mean] \
    insertion_max_ps [format %.1f [lindex $arrivals end]] \
    arrival_spread_ps [format %.1f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]]
  set channel [open $file a]
  dict for {key value} $figures {
    puts "$stage: $key $value"
    puts $channel "$key $value"
  }
  close $channel
}
