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
# The tree builder would put the memories on a tree of their own, which
# arrives well ahead of the registers and costs hold buffers at every pin.
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend memory_clocks $pin [$pin getNet]
  $pin disconnect
}

# Build the tree
# Skew is bounded at 30 ps, which sign-off allows between the registers on
# port paths, because the builder otherwise spends skew on timing.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -max_skew 30 -apply_ndr none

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

# Give each memory a leaf buffer of its own
# It is fed from the net that feeds the nearest ungated leaf buffer, so the
# memory is clocked about when the registers are. Hung on a leaf net
# instead, memories came up to 120 ps late and needed 3,000 more hold buffers.
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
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
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_memory_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "clock: [[$pin getInst] getName] from the feed of [$nearest getName], [format %.1f [expr {$nearest_distance / 1000.0}]] um away"
  incr index
}
global_connect
detailed_placement

# Time against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Report the tree before repair
report_tree_figures tree $results/4_cts_tree.figures

# Repair setup, then hold
# Hold is repaired 6 ps past zero because the core's registers time a few
# ps worse inside the top than alone.
repair_timing -setup -setup_margin 10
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
