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
