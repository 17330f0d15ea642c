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

# Hang each memory on the leaf net of its nearest register
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaf_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    lappend leaf_pins $clock_pin
  }
}
foreach {pin root_net} $memory_clocks {
  lassign [pin_center $pin] x y
  set best ""
  set best_distance inf
  foreach leaf $leaf_pins {
    lassign [pin_center $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin connect [$best getNet]
  puts "clock: [[$pin getInst] getName] on [[$best getNet] getName], [format %.1f [expr {$best_distance / 1000.0}]] um from [[$best getInst] getName]"
}
global_connect

# Time against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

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
