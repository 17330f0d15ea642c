# Floorplan procedures

# Round a length in um down to a grid in um.
proc snap {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# Sum the areas of the standard cells and of the blocks in um2.
proc design_areas {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0.0
  set blocks 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set blocks [expr {$blocks + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  list $cells $blocks
}

# Place the ports given, in order, evenly along one edge of the die,
# from start to stop (um along the edge) and on the layer's tracks.
proc place_edge_pins {ports edge layer start stop} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
  if {$edge in {west east}} {
    set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
  }
  set step [expr {($stop - $start) / max(1, [llength $ports] - 1)}]
  set index 0
  foreach port $ports {
    set along [expr {$start + $index * $step}]
    set track [lindex $grid [nearest_track $grid [expr {round($along * $units)}]]]
    set along [expr {$track / $units}]
    switch $edge {
      north {set location [list $along [expr {[$die yMax] / $units}]]}
      south {set location [list $along [expr {[$die yMin] / $units}]]}
      west {set location [list [expr {[$die xMin] / $units}] $along]}
      east {set location [list [expr {[$die xMax] / $units}] $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc nearest_track {grid position} {
  set low 0
  set high [expr {[llength $grid] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $grid $middle] < $position} {set low $middle} else {set high $middle}
  }
  expr {abs([lindex $grid $low] - $position) <= abs([lindex $grid $high] - $position) ? $low : $high}
}

# List the bits of a bus port from bit 0 up, or the port itself.
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  if {![llength $bits]} {
    error "port_bits: no port $name"
  }
  return $bits
}

# Give every output port a driver of its own.
# Synthesis drives equal outputs, such as reserved bits tied low, from one
# net, and the written netlist then joins the ports with an assign. Inside a
# block placed at a higher level, that metal joins two pins whose nets the
# level above keeps apart, which the level above's LVS reads as a short. A
# port after the first on a tie cell's net gets a tie cell of its own; one
# on a logic net gets a buffer.
proc give_ports_own_drivers {buffer_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set count 0
  foreach net [$block getNets] {
    set outputs [lmap term [$net getBTerms] {expr {[$term getIoType] eq "OUTPUT" ? $term : [continue]}}]
    if {[llength $outputs] < 2} {
      continue
    }
    # The port that names the net keeps it.
    set keep [lsearch -exact [lmap term $outputs {$term getName}] [$net getName]]
    if {$keep > 0} {
      set outputs [linsert [lreplace $outputs $keep $keep] 0 [lindex $outputs $keep]]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "give_ports_own_drivers: net [$net getName] joins [llength $outputs] output ports and has no driver"
    }
    set driver_inst [$driver getInst]
    set tie [string match TIE* [[$driver_inst getMaster] getName]]
    lassign [$driver_inst getLocation] x y
    foreach term [lrange $outputs 1 end] {
      set name [$term getName]
      set new_net [odb::dbNet_create $block "port_drive_$count"]
      if {$tie} {
        set inst [odb::dbInst_create $block [$driver_inst getMaster] "port_tie_$count"]
        [$inst findITerm [[$driver getMTerm] getName]] connect $new_net
      } else {
        set inst [odb::dbInst_create $block [$db findMaster $buffer_master] "port_buffer_$count"]
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $new_net
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $term disconnect
      $term connect $new_net
      puts "ports: $name has its own driver [$inst getName] ([[$inst getMaster] getName]), apart from [$net getName]"
      incr count
    }
  }
  global_connect
  puts "ports: $count output ports given a driver of their own"
  return $count
}

# Keep or free the nets between the ports and their buffers
# Setup repair removes buffers where that helps timing, and once took the
# buffer off an input port, which then drove logic directly. The port nets
# are marked dont-touch while setup is repaired, which keeps every port's
# buffer and leaves repair free everywhere else. They are freed again for
# the steps that connect to them, such as the clock gates' test enables.
# The clock ports are left to the tree.
proc keep_port_nets {keep} {
  set block [ord::get_db_block]
  set count 0
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    $net setDoNotTouch $keep
    incr count
  }
  puts "ports: $count port nets [expr {$keep ? "kept" : "freed"}]"
  return $count
}
