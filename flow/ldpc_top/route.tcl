# ldpc_top routing

set ::clock_tree_built 1
source flow/ldpc_top/setup.tcl
source flow/ldpc_core/tree_report.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# Route globally
set_global_routing_layer_adjustment M2-M7 0.20
global_route -congestion_iterations 100 -congestion_report_file $results/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_figures global_route $results/5_global_route.figures

# Repair timing on the global routes
global_route -start_incremental

# Time the test-mode nets while repairing slew, load and fan-out
# Case analysis holds test_mode at 0 here, so its nets carry no slew in the
# router's timer, while sign-off checks their slew in both modes: the core's
# clock gates' test enables reached 0.33 ns against 0.32 ns there.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# Repair setup, then hold
# The top's extracted wires came out 36 ps slower than the global routes
# (+11.1 ps against -24.5 ps), so setup is repaired with that much margin.
keep_port_nets 1
repair_timing -setup -setup_margin 40
keep_port_nets 0
hold_ingress_early
repair_timing -hold -hold_margin 6
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_route_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $results/5_global_route_paths.txt
report_figures repaired $results/5_global_route.figures
report_tree_figures repaired $results/5_global_route.figures
write_db $results/5_global_route.odb

# Stop before detailed routing unless timing is nearly met
# Global routing stops only where an edge lacks real tracks, so overflow
# against the lowered capacity must be read in the log (GRT-0096).
set setup_slack [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_slack [expr {1e12 * [sta::worst_slack_cmd min]}]
if {$setup_slack < -10 || $hold_slack < -5} {
  error "route: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps on global routes"
}

# Repair antennas
# The kit's LEF states no antenna rules and has no diode, so this is expected
# to find nothing.
check_antennas
repair_antennas

# Add M4 tracks through the memory pins
# The memories stand between the M4 tracks (their origins are on the site
# grid alone), so the router finds no way into their pins (DRT-0073). Each
# row of pins that misses the grid gets a track pattern of its own.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M4]
set grid [$block findTrackGrid $layer]
set origin [lindex [$grid getGridPatternY 0] 0]
set pitch [$layer getPitchY]
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape shape_layer box
      if {[$shape_layer getName] ne "M4"} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {($y - $origin) % $pitch} {
        dict set rows $y 1
      }
    }
  }
}
set ys [lsort -integer [dict keys $rows]]
set step [expr {6 * $pitch}]
set patterns 0
while {[llength $ys]} {
  set start [lindex $ys 0]
  set count 0
  set rest {}
  foreach y $ys {
    if {($y - $start) % $step == 0 && $y == $start + $count * $step} {
      incr count
    } else {
      lappend rest $y
    }
  }
  $grid addGridPatternY $start $count $step
  incr patterns
  set ys $rest
}
puts "route: [dict size $rows] rows of memory pins off the M4 grid, $patterns track patterns added"

# Route in detail
detailed_route -output_drc $results/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# Count the router's markers
set channel [open $results/5_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: drc_markers $markers"
check_antennas

# Fill the rows
# Each Vt has its own fillers, because a gap takes the implant of the cells
# beside it.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Write the routed top
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
puts "route: wrote $::env(STAGE_OUTPUT).odb"
