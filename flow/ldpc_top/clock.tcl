# ldpc_top clock tree

source flow/ldpc_top/setup.tcl
source flow/ldpc_core/tree_report.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the memories off the clock net
# Left on it, the builder would put them on the cores' macro tree, well
# ahead of the registers that they talk to.
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "ldpc_core"} continue
  set pin [$inst findITerm clk]
  lappend memory_clocks $pin [$pin getNet]
  $pin disconnect
}

# Build the trees
# The cores stay on clk_core. Their timing views carry their own insertion
# delay as clock-tree-path arcs, and the builder clocks their pins that much
# ahead of the top's registers.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -max_skew 30 -apply_ndr none

# Find the leaf buffers that buffers alone feed from a clock port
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

# Give each memory a leaf buffer of its own, fed as the nearest ungated leaf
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

# Time against the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give the mean late arrival at a clock's registers, memories and cores aside
proc register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ldpc_core $cell] || [string match fakeram* $cell]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / max(1, $count)}]
}

# Report the cores' clocks against the top's registers
# A core's registers are clocked at its pin's arrival plus the core's own
# insertion delay, which its view gives as a clock-tree-path arc.
proc report_levels {stage} {
  set registers [register_arrival clk_core]
  puts "levels: $stage clk_core registers [format %.1f $registers] ps"
  foreach pin [get_pins */clk_core] {
    set arrival [get_property $pin arrival_max_rise]
    puts "levels: $stage [get_full_name $pin] [format %.1f $arrival] ps"
  }
  puts "levels: $stage clk_ctrl registers [format %.1f [register_arrival clk_ctrl]] ps"
  foreach pin [get_pins -hierarchical */clk] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    puts "levels: $stage [get_full_name $pin] [format %.1f [get_property $pin arrival_max_rise]] ps"
  }
}
report_levels tree

# Delay the control clock to the core clock's registers
# Paths between the clocks are timed as synchronous, so the smaller control
# tree gets buffers at its root, each taking all that the port drives, until
# the two means are within 10 ps. They are the tree's own SLVT buffers, so
# that the two clocks keep step at the fast corner too.
set delay_master BUFx4_ASAP7_75t_SL
set port_box [[$block findBTerm clk_ctrl] getBBox]
set units [expr {double([$block getDbUnitsPerMicron])}]
set location [list [expr {[$port_box xMin] / $units}] [expr {[$port_box yMin] / $units - 5}]]
set gap [expr {[register_arrival clk_core] - [register_arrival clk_ctrl]}]
set added 0
while {$gap > 10 && $added < 80} {
  set loads [get_pins -of_objects [get_nets clk_ctrl] -filter "direction == input"]
  insert_buffer -buffer_cell $delay_master -net clk_ctrl -load_pins $loads -location $location \
    -buffer_name clkbuf_ctrl_delay_$added -net_name clknet_ctrl_delay_$added
  incr added
  estimate_parasitics -placement
  set gap [expr {[register_arrival clk_core] - [register_arrival clk_ctrl]}]
}
puts "clock: $added delay buffers at the control clock's root, [format %.1f $gap] ps left"

# Delay each core's clock pin to the top registers that face it
# A core's port registers are clocked at its pin's arrival plus the
# insertion that its view reports for them. Each buffer, placed at the pin,
# takes the pin alone, until the core's port registers are within 8 ps of
# the mean of the top registers on the other end of its port paths.
set figures [open $core_views/ldpc_core_SS.figures]
regexp -line {^port_insertion_mean_ps (\S+)$} [read $figures] -> port_insertion
close $figures
proc facing_registers {core} {
  set into [get_pins [lmap name {cb_in_valid cb_in_llr* cb_in_desc* cb_out_ready} {string cat $core/ $name}]]
  set out_of [get_pins [lmap name {cb_in_ready* cb_out_valid cb_out_bits* cb_out_status*} {string cat $core/ $name}]]
  set found {}
  foreach pin [concat [get_fanin -to $into -startpoints_only -flat] [get_fanout -from $out_of -endpoints_only -flat]] {
    set inst [get_cells -quiet -of_objects $pin]
    if {![llength $inst] || [string match u_core* [get_full_name $inst]]} continue
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {[llength $clock_pin]} {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  dict values $found
}
proc mean_arrival {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
foreach core {u_core0 u_core1 u_core2 u_core3} {
  set facing [facing_registers $core]
  set clock_pin [get_pins $core/clk_core]
  set box [[[$block findInst $core] findITerm clk_core] getBBox]
  set location [list [expr {[$box xMin] / $units}] [expr {[$box yMax] / $units + 2}]]
  set added 0
  set gap [expr {[mean_arrival $facing] - [get_property $clock_pin arrival_max_rise] - $port_insertion}]
  while {$gap > 8 && $added < 6} {
    set net [get_nets -of_objects $clock_pin]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net $net -load_pins $clock_pin -location $location \
      -buffer_name clkbuf_${core}_delay_$added -net_name clknet_${core}_delay_$added
    incr added
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $facing] - [get_property $clock_pin arrival_max_rise] - $port_insertion}]
  }
  puts "clock: $core behind [llength $facing] top registers by [format %.1f $gap] ps after $added delay buffers"
}
detailed_placement
estimate_parasitics -placement
report_levels balanced
report_clock_skew -setup
report_clock_skew -hold

# Report the trees before repair
report_tree_figures tree $results/4_cts_tree.figures

# Repair setup, then hold
keep_port_nets 1
repair_timing -setup -setup_margin 10
keep_port_nets 0
hold_ingress_early
repair_timing -hold -hold_margin 6
detailed_placement
check_placement

# Write the trees
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $results/4_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $results/4_cts_hold.txt
report_levels repaired
report_figures cts $::env(STAGE_OUTPUT).figures
report_tree_figures cts $::env(STAGE_OUTPUT).figures
