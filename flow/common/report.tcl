# Stage figures and checks

# Print a stage's figures and write them beside its database.
proc report_figures {stage file {timed 1}} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0
  set slvt 0
  set flops 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    set name [$master getName]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* $name]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL $name]} {incr slvt}
      if {[$master isSequential]} {incr flops}
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
  set figures [dict create \
    cells $cells flops $flops \
    cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
    core_um [format "%.2fx%.2f" [expr {[$core dx] / $units}] [expr {[$core dy] / $units}]] \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
    slvt_pct [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]]]
  if {$timed} {
    dict set figures setup_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]
    dict set figures setup_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
    dict set figures hold_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]
  }
  set channel [open $file w]
  dict for {key value} $figures {
    puts "$stage: $key $value"
    puts $channel "$key $value"
  }
  close $channel
}

# Fail on what the CI flow must not let through: an unconstrained
# endpoint, a constraint that named nothing, a macro off the die, the grid
# or another macro, and a supply pin on no net.
proc check_flow_rules {} {
  set faults {}

  sta::worst_slack_cmd max
  with_output_to_variable report {check_setup -unconstrained_endpoints -no_clock}
  set report [string trim [regsub -all -line {^\[(INFO|WARNING STA-1122)\].*$} $report ""]]
  if {$report ne ""} {
    lappend faults "constraints: $report"
  }

  if {[info exists ::sdc_misses] && [llength $::sdc_misses]} {
    lappend faults "constraints matching nothing: $::sdc_misses"
  }

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
      lappend faults "macro [$macro getName] is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "macro [$macro getName] leaves the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "macro [$macro getName] is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $macro || [$other getName] < [$macro getName]} continue
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        lappend faults "macros [$macro getName] and [$other getName] overlap"
      }
    }
  }

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend faults "grid of $net: $message"
    }
  }

  foreach fault $faults {
    puts "check: $fault"
  }
  if {[llength $faults]} {
    error "check: [llength $faults] faults"
  }
  puts "check: constraints, macros and supplies are clean"
}

# Estimate the static drop on both supplies at SS from the placed cells'
# power, and append it to the stage's figures. Signoff judges the routed
# design at its typical corner with the workload's activity, so this only
# shows whether the grid is in reach.
proc report_ir_estimate {stage file} {
  set worst 0.0
  set_pdnsim_net_voltage -net VDD -voltage 0.63
  set_pdnsim_net_voltage -net VSS -voltage 0
  foreach net {VDD VSS} {
    with_output_to_variable report {analyze_power_grid -net $net -corner slow}
    if {![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $report -> percent]} {
      error "report_ir_estimate: no drop reported for $net"
    }
    set worst [expr {max($worst, $percent)}]
  }
  puts "$stage: ir_drop_ss_pct [format %.2f $worst]"
  set channel [open $file a]
  puts $channel "ir_drop_ss_pct [format %.2f $worst]"
  close $channel
}
