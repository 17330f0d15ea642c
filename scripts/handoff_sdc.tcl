# Hand-off constraints

# Check the inputs
foreach name {PLATFORM_DIR LEVEL SDC_FILE STAGE_INPUT SIGNOFF_MODE CORE_PERIOD SDC_OUTPUT} {
  if {![info exists ::env($name)]} {
    error "handoff: $name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set mode $::env(SIGNOFF_MODE)
set period $::env(CORE_PERIOD)
if {$mode ni {func shift}} {
  error "handoff: no mode $mode, only func or shift"
}
if {![string is integer -strict $period]} {
  error "handoff: CORE_PERIOD $period is no period in ps"
}
set inputs [list $::env(SDC_FILE) $::env(STAGE_INPUT)]
if {[info exists ::env(SPEF_FILE)]} {
  lappend inputs $::env(SPEF_FILE)
}
foreach file $inputs {
  if {![file readable $file]} {
    error "handoff: $file is missing"
  }
}

# Read the cells and macros at every corner of the views
set corners {SS TT FF}
define_corners {*}$corners
set macros [dict get {ldpc_core {fakeram_256x128} ldpc_top {fakeram7_256x256 fakeram7_64x256}} $level]
foreach corner $corners {
  foreach vt {L R SL} {
    foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                        OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                        SEQ_${vt}VT_${corner}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  if {$level eq "ldpc_top"} {
    read_liberty -corner $corner $::env(CORE_VIEWS)/ldpc_core_$corner.lib
  }
}

# Read the final netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "ldpc_top"} {
  read_lef $::env(CORE_VIEWS)/ldpc_core.lef
}
read_verilog $::env(STAGE_INPUT)
link_design $level

# Read the extracted wires of a routed layout
# The budgets get their reference pins only where the tree is marked
# built. One register is picked for all three corners, the one nearest
# the mean arrival at each of them on these wires.
if {[info exists ::env(SPEF_FILE)]} {
  set ::clock_tree_built 1
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_FILE)
  }
}

# Read the constraints as sign-off does
# The layout flow leaves scan_en free in func mode and the abstract views
# drop the inputs' drivers. Both switches are cleared, so that the file
# holds scan_en at 0 and drives every input, like the mode that is signed
# off.
unset -nocomplain ::env(LEAVE_SCAN_FREE) ::env(MODEL_VIEW)
puts "handoff: $level in $mode mode at $period ps from $::env(STAGE_INPUT)"
with_output_to_variable sdc_log {read_sdc $::env(SDC_FILE)}
puts -nonewline $sdc_log
set misses [regexp -all -inline -line {^.*(not found|matched nothing|matches nothing).*$} $sdc_log]
if {[llength $misses]} {
  error "handoff: the constraints name objects that $level lacks: [lindex $misses 0]"
}
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# Write the constraints
set output $::env(SDC_OUTPUT)
file delete -force $output
file mkdir [file dirname $output]
write_sdc -no_timestamp $output.new
set channel [open $output.new]
set text [read $channel]
close $channel
file delete $output.new

# Check the clocks and budgets as written
set clocks [regexp -all -inline -line {^create_clock .*$} $text]
foreach line $clocks {
  puts "handoff: $line"
}
if {![regexp -line {^create_clock -name clk_core -period ([0-9.]+)} $text -> written]} {
  error "handoff: no clk_core in the written constraints"
}
set written [format %g $written]
if {$mode eq "func" && $written != $period} {
  error "handoff: clk_core written at $written ps, not $period"
}
set budgets [regexp -all -inline -line {^set_(?:input|output)_delay .*$} $text]
set referenced [lsearch -all -inline $budgets {*-reference_pin*}]
puts "handoff: [llength $budgets] port delays, [llength $referenced] with a reference pin"
if {[info exists ::clock_tree_built] && [llength $referenced] != [llength $budgets]} {
  error "handoff: [expr {[llength $budgets] - [llength $referenced]}] port delays lost their reference pin"
}

# Write the file under its own header
# The memories' derate is held for each corner's library cell, so the
# writer repeats it once a corner. Each derate line is written once, and
# an indented line must continue the command above it.
set lines [list "# $level constraints, $mode mode, clk_core at $written ps" \
                "# Written by scripts/handoff_sdc.tcl from $::env(SDC_FILE)"]
set seen [dict create]
foreach line [split [string trimright $text \n] \n] {
  if {[string match "set_timing_derate *" $line] && [dict exists $seen $line]} continue
  dict set seen $line 1
  if {[string match " *" $line] && ![string match {*\\} [lindex $lines end]]} {
    error "handoff: a line continues no command: [string trim $line]"
  }
  lappend lines $line
}
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts "handoff: wrote $output"
