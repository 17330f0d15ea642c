# ldpc_core constraints

# Pick mode and period
if {![info exists SIGNOFF_MODE]} {
  set SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
if {![info exists CORE_PERIOD]} {
  set CORE_PERIOD [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 980}]
}
if {$SIGNOFF_MODE eq "shift"} {
  set core_period 10000
} else {
  set core_period $CORE_PERIOD
}

# Clock clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Hold test controls by mode
# Shift mode: the chains shift and the clock gates are held open.
# Func mode: the flops take their functional data and the gates follow their enables.
# The layout flow may leave scan_en free (LEAVE_SCAN_FREE) so that shift paths get hold repair.
if {$SIGNOFF_MODE eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports test_mode]
  if {![info exists ::env(LEAVE_SCAN_FREE)] || !$::env(LEAVE_SCAN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # The free scan_en only turns between shift and capture, under the 10 ns
    # test clock, so it gets ten cycles of the capturing clock there.
    set_multicycle_path -setup -end 10 -from [get_ports scan_en]
    set_multicycle_path -hold -end 9 -from [get_ports scan_en]
    # Scan data shift under the same clock, so paths into scan inputs get
    # ten cycles too and only their hold is held to the functional clock.
    set scan_data [get_pins -quiet {*/SI}]
    if {[llength $scan_data]} {
      set_multicycle_path -setup -end 10 -to $scan_data
      set_multicycle_path -hold -end 9 -to $scan_data
    }
  }
}

# Drive and load every port
# The abstract views are written without the drivers, which would add the
# clock port's buffer to every arc of the core's timing model.
set inputs [all_inputs]
if {![info exists ::env(MODEL_VIEW)] || !$::env(MODEL_VIEW)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
}
set_load 5 [all_outputs]
set_load 5 $inputs

# Budget the ports from the top floorplan
# In the top the cores stand in a row along the south edge, and the 162 um
# band of top logic above them keeps the registers that face a core inside
# that core's 224 um width. A top register is then at most about 280 um of
# wire from a core pin. Buffered wire took about 0.6 ps/um at SS in a
# placed trial top, so that wire costs about 170 ps. With the top flop's
# clock-to-output (about 60 ps) and 30 ps of skew between the levels, an
# input arrives at about 260 ps (27%), and it is budgeted at 30%. Core
# outputs feed the collector in the middle of the band, up to about 500 um
# from core 0 or core 3 (about 300 ps), and pass its four-way select (about
# 100 ps) before a register, so they get 50%. The budgets count from the
# mean clock arrival at the core's port registers, so the core's insertion
# delay (budgeted at 330 ps at SS) does not enter them: the top's tree clocks
# each core's pin that much ahead of the top's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set input_budget [expr {0.30 * $core_period}]
set output_budget [expr {0.50 * $core_period}]
set load_inputs [get_ports {cb_in_valid cb_in_llr[*] cb_in_desc[*] cb_out_ready rst_core_n}]
set_input_delay {*}$outside -max $input_budget $load_inputs
set_input_delay {*}$outside -min 0 $load_inputs
set load_outputs [get_ports {cb_in_ready[*] cb_out_valid cb_out_bits[*] cb_out_status[*]}]
set_output_delay {*}$outside -max $output_budget $load_outputs
set_output_delay {*}$outside -min 0 $load_outputs

# Budget the scan ports
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -max $input_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
