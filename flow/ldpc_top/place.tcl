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

# Stitch the chains through the top's flops, then core 0 to core 3
set block [ord::get_db_block]
set cores [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "ldpc_core" ? [$inst getName] : [continue]}}]]
stitch_scan_chains 8 [lmap core $cores {list $core scan_in scan_out}]

# Place with timing
global_placement -density 0.60 -timing_driven -routability_driven
estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs -outputs

# Repair slew, load and fan-out
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
detailed_placement

# Repair setup before the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement
check_flow_rules

# Write the placement
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $results/3_place_paths.txt
report_figures place $::env(STAGE_OUTPUT).figures
report_ir_estimate place $::env(STAGE_OUTPUT).figures
