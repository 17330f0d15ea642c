# ldpc_top placement

source flow/ldpc_top/setup.tcl

# Load the router's own settings, and the routing layers
if {[info exists ::env(PNR_PLACE_HOOK)] && $::env(PNR_PLACE_HOOK) ne ""} {
  source $::env(PNR_PLACE_HOOK)
}
set_routing_layers -signal M2-M7 -clock M4-M7

# Take out the buffer trees of synthesis, which repair builds anew by place
remove_buffers

# Place once to learn where the scan flops lie
global_placement -density 0.60 -skip_nesterov_place

# Find the clock port behind a flop's clock pin
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return ""
}

# Order the scan flops by clock, then by location
# The control clock's flops come first, so a chain changes clock at most
# once. Within a clock the flops are taken in 4-row bands, snaking from north
# to south, as in the cores.
set block [ord::get_db_block]
set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set keyed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk_ctrl clk_core}} {
    error "scan: [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  set band [expr {-($y / $band_height)}]
  lappend keyed [list [expr {$clock eq "clk_core"}] $band [expr {$band % 2 ? -$x : $x}] $inst]
}
set flops [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $item 3}]

# Stitch 8 chains through the top's flops, then core 0 to core 3
# Where a chain passes from a control-clock flop to a core-clock flop, a
# lockup latch on the control clock holds the bit for half a cycle, so the
# two trees' skew cannot cost the shift its hold margin.
set cores [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "ldpc_core" ? [$inst getName] : [continue]}}]]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set length [expr {([llength $flops] + 7) / 8}]
for {set chain 0} {$chain < 8} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  set previous_clock ""
  foreach inst [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [clock_port $clock_net]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock_net
      set previous [odb::dbNet_create $block scan_lockup_net_$chain]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      puts "scan: chain $chain passes from $previous_clock to $clock through [$latch getName]"
    }
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
    set previous_clock $clock
    set previous_clock_net $clock_net
  }
  foreach core $cores {
    set inst [$block findInst $core]
    set in_term [$inst findITerm "scan_in\[$chain\]"]
    $in_term disconnect
    $in_term connect $previous
    set out_term [$inst findITerm "scan_out\[$chain\]"]
    set previous [$out_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${core}_$chain"]
      $out_term connect $previous
    }
  }
  connect_scan_out $block [$block findBTerm "scan_out\[$chain\]"] $previous
  puts "scan: chain $chain holds [llength [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]] top flops"
}
global_connect

# Place with timing
global_placement -density 0.60 -timing_driven -routability_driven
estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs -outputs

# Repair slew, load and fan-out
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
give_ports_own_drivers BUFx2_ASAP7_75t_R
detailed_placement

# Repair setup before the clock tree
estimate_parasitics -placement
keep_port_nets 1
repair_timing -setup -setup_margin 10
keep_port_nets 0
detailed_placement
check_placement
check_flow_rules

# Write the placement
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $results/3_place_paths.txt
report_figures place $::env(STAGE_OUTPUT).figures
report_ir_estimate place $::env(STAGE_OUTPUT).figures
