# ldpc_core abstract

source flow/ldpc_core/setup.tcl
set corner $::env(VIEW_CORNER)

# Stand in for the clock tree
# Before the tree is built, the registers take the core's insertion-delay
# budget (200 ps at SS, scaled by the buffers' delay at TT and FF), so that
# the top times its paths into the core against a tree of that depth.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set budget [dict get {SS 200 TT 140 FF 100} $corner]
  set_clock_latency $budget [get_clocks clk_core]
}

# Time the placed core
estimate_parasitics -placement

# Write the timing view of this corner
write_timing_model -corner view -library_name ldpc_core_$corner -cell_name ldpc_core \
  $::env(STAGE_OUTPUT)_$corner.lib
puts "abstract: wrote $::env(STAGE_OUTPUT)_$corner.lib"

# Write the outline and pins once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT).lef
  puts "abstract: wrote $::env(STAGE_OUTPUT).lef"
}
