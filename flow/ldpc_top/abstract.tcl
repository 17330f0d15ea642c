# ldpc_top abstract

set ::clock_tree_built 1
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set core_views $::env(CORE_VIEWS)

# Read the one corner of this view
foreach vt {L R SL} {
  foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                      OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $core_views/ldpc_core_$corner.lib

# Time the routed top on its extracted wires
read_db $::env(STAGE_INPUT)

# Read the constraints without the inputs' driving cell
# A view counts the driving cell of an input into every arc from it, the
# clock's too, so that the chip would read hold at the top about 25 ps better
# than the layout gives. The view is written as if each input were driven
# ideally, and the chip's own driver is timed by the chip.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  puts "abstract: set_driving_cell $args left out of the view"
}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Write the timing view of this corner
write_timing_model -library_name ldpc_top_$corner -cell_name ldpc_top $::env(STAGE_OUTPUT)_$corner.lib
puts "abstract: wrote $::env(STAGE_OUTPUT)_$corner.lib"

# Write the outline and pins once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT).lef
  puts "abstract: wrote $::env(STAGE_OUTPUT).lef"
}
