# ldpc_core placement

source flow/ldpc_core/setup.tcl

# Load the router's own settings, and the routing layers
if {[info exists ::env(PNR_PLACE_HOOK)] && $::env(PNR_PLACE_HOOK) ne ""} {
  source $::env(PNR_PLACE_HOOK)
}
set_routing_layers -signal M2-M6 -clock M4-M6

# Take out the buffer trees of synthesis, which repair builds anew by place
remove_buffers

# Place once to learn where the scan flops lie
global_placement -density 0.62 -skip_nesterov_place
stitch_scan_chains 8

# Place with timing
global_placement -density 0.62 -timing_driven -routability_driven
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fan-out
# This also builds the buffer tree of scan_en.
buffer_ports -inputs -outputs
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
