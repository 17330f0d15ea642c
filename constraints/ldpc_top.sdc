# ldpc_top constraints

# Pick mode and periods
if {![info exists SIGNOFF_MODE]} {
  set SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
if {![info exists CORE_PERIOD]} {
  set CORE_PERIOD [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 980}]
}
if {$SIGNOFF_MODE eq "shift"} {
  set core_period 10000
  set control_period 10000
} else {
  set core_period $CORE_PERIOD
  set control_period [expr {2 * $CORE_PERIOD}]
}

# Clock clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Clock clk_ctrl
# It is clk_core divided by two upstream, with rising edges on every second
# clk_core edge, so both clocks start at 0 and their paths are timed as
# synchronous.
create_clock -name clk_ctrl -period $control_period [get_ports clk_ctrl]
set_clock_uncertainty -setup [expr {0.03 * $control_period}] [get_clocks clk_ctrl]
set_clock_uncertainty -hold 8 [get_clocks clk_ctrl]

# Allow for skew between the two roots
# The chip may clock clk_ctrl's pin up to 20 ps before or after clk_core's.
# An inter-clock uncertainty replaces the capturing clock's own, so the
# crossings carry the sum.
set root_skew 20
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_ctrl] -setup [expr {0.03 * $control_period + $root_skew}]
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_ctrl] -hold [expr {8 + $root_skew}]
set_clock_uncertainty -from [get_clocks clk_ctrl] -to [get_clocks clk_core] -setup [expr {0.03 * $core_period + $root_skew}]
set_clock_uncertainty -from [get_clocks clk_ctrl] -to [get_clocks clk_core] -hold [expr {8 + $root_skew}]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they carry twice the cell derate.
set memories [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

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
    # Scan data is captured nowhere while scan_en is low: every scan flop
    # takes D, and a core reads its scan_in only with its scan_en high. The
    # chains' links from the scan inputs and into the cores are therefore
    # false in this mode, and are timed in the shift mode. Proof: the
    # sign-off's equivalence checks of both levels, ldpc_core's and
    # ldpc_top's, hold scan_en at 0 and prove each routed netlist equal to
    # its RTL, which has no chain, so no scan input and no core's scan_in
    # reaches a captured state. Hold stays checked.
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to [get_pins {u_core*/scan_in[*]}]
  } else {
    # The free scan_en only turns between shift and capture, under the 10 ns
    # test clock, so it gets ten cycles of the capturing clock there.
    set_multicycle_path -setup -end 10 -from [get_ports scan_en]
    set_multicycle_path -hold -end 9 -from [get_ports scan_en]
    # Scan data shift under the same clock, so paths into scan inputs get
    # ten cycles too and only their hold is held to the functional clock.
    set scan_data [get_pins -quiet {*/SI u_core*/scan_in*}]
    if {[llength $scan_data]} {
      set_multicycle_path -setup -end 10 -to $scan_data
      set_multicycle_path -hold -end 9 -to $scan_data
    }
  }
}

# Drive and load every port
set inputs [all_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 5 [all_outputs]
set_load 5 $inputs

# Budget the core-clock ports
# Ingress comes from the abutting rate dematcher (40%), and egress goes to
# the MAC interface across the die (50%).
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ingress_in [get_ports {ing_valid ing_llr[*] ing_sop ing_eop ing_desc[*]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $ingress_in
set_input_delay {*}$core_outside -min 0 $ingress_in
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports ing_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ing_ready]
set egress_in [get_ports egr_ready]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $egress_in
set_input_delay {*}$core_outside -min 0 $egress_in
set egress_out [get_ports {egr_valid egr_data[*] egr_sop egr_eop egr_status[*]}]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $egress_out
set_output_delay {*}$core_outside -min 0 $egress_out

# Budget the reset port
# rst_core_n only reaches the registered copies that reset the cores and
# the top's units, so it gets no path to an output. It comes from the reset
# synchronizer beside the decoder and is given 30%, which leaves the rest of
# the cycle for the wire to copies that stand beside the units they reset,
# across the whole die.
set_input_delay {*}$core_outside -max [expr {0.30 * $core_period}] [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]

# Budget the scan ports
# They shift at 10 ns and get the ingress share. Chain 0 begins with the
# control clock's flops (the layout orders each chain by clock), so its
# input is budgeted against clk_ctrl below. Before the chains are stitched
# (the synthesis netlist, which has no scan flop yet), every scan input runs
# straight to the cores' scan_in, which clk_core captures, so there chain 0's
# input is budgeted against clk_core like the others: against clk_ctrl it
# would be a crossing into clk_core that the false path below leaves without
# a bound.
set stitched [llength [get_pins -quiet {*/SI}]]
set scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en}]
if {!$stitched} {
  lappend scan_inputs {*}[get_ports {scan_in[0]}]
}
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Budget the control-clock ports
# The register file answers the AXI4-Lite master at 45% of clk_ctrl. Its
# reset holds the readys low in the same cycle, and comes from the reset
# synchronizer like the core reset, so it gets 30%.
set control_outside [at_mean_arrival clk_ctrl]
set_input_delay {*}$control_outside -max [expr {0.30 * $control_period}] [get_ports rst_ctrl_n]
set_input_delay {*}$control_outside -min 0 [get_ports rst_ctrl_n]
if {$stitched} {
  set_input_delay {*}$control_outside -max [expr {0.40 * $control_period}] [get_ports {scan_in[0]}]
  set_input_delay {*}$control_outside -min 0 [get_ports {scan_in[0]}]
}
set control_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
                           s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_input_delay {*}$control_outside -max [expr {0.45 * $control_period}] $control_in
set_input_delay {*}$control_outside -min 0 $control_in
set control_out [get_ports {irq s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_output_delay {*}$control_outside -max [expr {0.45 * $control_period}] $control_out
set_output_delay {*}$control_outside -min 0 $control_out

