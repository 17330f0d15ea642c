# Synthesis of one level

# Read the level's settings
set top [lindex $argv 0]
set results [lindex $argv 1]
set rtl_files $::env(RTL_FILES)
set sdc_file $::env(SDC_FILE)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $results
puts "synth: $top into $results"

# Read the slow corner, LVT and RVT first and SLVT last
foreach vt {L R SL} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                 OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}

# Read the macros' and blocks' Liberty last
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Bar cells the layout cannot take
# DFFHQx4 has no scan twin, and the asynchronous, negative-edge and latch
# cells have no place in a design of rising-edge flops with synchronous
# resets. Scan flops come in after the floorplan, and clock gates only where
# the RTL places them.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
              DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
              *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Keep SLVT for the paths that need it
# Each SLVT twin counts 30% larger, which kept it to the late paths in trials.
set_layout_estimate -figures {leak_price 0.3}

# Keep registers as the RTL names them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# Read the RTL and the constraints
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the clock-gate wrappers' cells
set gates [get_cells -hierarchical *u_icg*]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Build the netlist
synthesize -stages $results/synth_stages

# Write the netlist and the reports
write_netlist $results/1_synth.v
report_results > $results/synth_results.txt
report_cell_usage > $results/synth_cells.txt
report_estimate > $results/synth_estimate.txt
report_checks -path_count 20 > $results/synth_paths.txt
puts "synth: wrote $results/1_synth.v"
