# ldpc_core clock tree

source flow/ldpc_core/setup.tcl
source flow/ldpc_core/tree_report.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) is far above M5's, where the
# trunks are routed, and it would size the tree for wire that is not there.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the memories off the clock net
# The tree builder would put the memories on a tree of their own, whose
# arrival follows neither the registers nor the memories' own hold.
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend memory_clocks $pin [$pin getNet]
  $pin disconnect
}

# Copy the clock gates for each band of their registers
split_clock_gates 55 80
detailed_placement

# Build the tree
# Skew is bounded at 30 ps, which sign-off allows between the registers on
# port paths, because the builder otherwise spends skew on timing.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -max_skew 30 -apply_ndr none

# Time the tree as built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [lmap pin [get_pins -hierarchical */CLK] {
  if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  get_property $pin arrival_max_rise
}]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts "clock: registers at [format %.1f $register_mean] ps on average"

# Find the leaf buffers that buffers alone feed from the clock port
# A leaf behind a clock gate would stop a memory with that gate's enable.
proc fed_by_port {net port} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getName] eq $port} {return 1}
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {return 0}
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [fed_by_port [[$inst findITerm A] getNet] clk_core]} {
    lappend leaves $inst
  }
}
puts "clock: [llength $leaves] leaf buffers ungated"

proc add_clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

# Clock each memory ahead of the registers
# Each memory asks 50 ps of hold at every input, and the paths into it have
# over 100 ps of setup slack, so it is clocked 60 ps before the registers.
# It gets a buffer of its own, fed by a tap buffer beside the driver of a
# tree net above the nearest ungated leaf: the lowest such net that clocks
# the memory that early. The tap keeps the memory's wire off the tree's
# nets, whose delay rose by 20 ps with the memories hung on them.
set memory_lead 60.0
set index 0
foreach {pin root_net} $memory_clocks {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feeds [tree_nets_above $nearest]
  set tap_net [add_clock_buffer BUFx8_ASAP7_75t_SL clkbuf_memory_tap_$index {*}[$nearest getLocation] [lindex $feeds 0]]
  set tap [$block findInst clkbuf_memory_tap_$index]
  set net [add_clock_buffer BUFx6f_ASAP7_75t_SL clkbuf_memory_$index $x $y $tap_net]
  $pin connect $net
  set clock_pin [get_pins "[[$pin getInst] getName]/clk"]
  foreach feed $feeds {
    set driver [$feed getFirstOutput]
    if {$driver ne "NULL"} {
      $tap setLocation {*}[[$driver getInst] getLocation]
    }
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $feed
    estimate_parasitics -placement
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$arrival <= $register_mean - $memory_lead} break
  }
  puts "clock: [[$pin getInst] getName] from [$feed getName] at [format %.1f $arrival] ps"
  incr index
}
global_connect
detailed_placement

# Time against the built tree
estimate_parasitics -placement
foreach pin [get_pins -hierarchical */clk] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    puts "clock: [get_full_name $pin] at [format %.1f [get_property $pin arrival_max_rise]] ps"
  }
}

# Stitch the chains again by clock arrival, in steps of 10 ps
restitch_scan_chains_by_arrival 8 10
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Report the tree before repair
report_tree_figures tree $results/4_cts_tree.figures

# Repair setup, then hold
# Hold is repaired 6 ps past zero because the core's registers time a few
# ps worse inside the top than alone.
keep_port_nets 1
repair_timing -setup -setup_margin 10
keep_port_nets 0
repair_timing -hold -hold_margin 6
detailed_placement
check_placement

# Write the tree
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $results/4_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $results/4_cts_hold.txt
report_clock_skew -setup
report_clock_skew -hold
report_figures cts $::env(STAGE_OUTPUT).figures
report_tree_figures cts $::env(STAGE_OUTPUT).figures
