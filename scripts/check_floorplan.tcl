# Floorplan check

set level $::env(LEVEL)
set def_file $::env(DEF_FILE)
set rules {utilization keepouts pins macros scan layers}
if {[info exists ::env(CHECK_RULES)] && $::env(CHECK_RULES) ne ""} {
  set rules $::env(CHECK_RULES)
}
puts "check: $level from $def_file, rules: $rules"

# Read the views and the layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set faults 0

proc fail {rule message} {
  global faults
  puts "check: FAIL $rule: $message"
  incr faults
}

proc pass {rule message} {
  puts "check: pass $rule: $message"
}

# Level settings
# Utilization counts cells, taps and macros over the core area. The keep-out
# is the pin-escape channel beside every memory's pin edge. Ports lie on the
# north edge in these groups, west to east, each bus from bit 0.
if {$level eq "ldpc_core"} {
  set utilization_range {40 56}
  set keepout 4.32
  set port_groups {
    {cb_in_valid cb_in_ready cb_in_desc cb_in_llr}
    {clk_core rst_core_n}
    {cb_out_ready cb_out_valid cb_out_status cb_out_bits scan_en test_mode scan_in scan_out}
  }
  set supply_layer M6
} else {
  set utilization_range {30 90}
  set keepout 4.32
  set port_groups {
    {ing_llr ing_desc ing_sop ing_eop ing_valid ing_ready}
    {clk_core rst_core_n}
    {egr_valid egr_ready egr_sop egr_eop egr_status egr_data}
    {clk_ctrl rst_ctrl_n irq s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready
     s_axi_wdata s_axi_wstrb s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready
     s_axi_araddr s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp}
    {scan_en test_mode scan_in scan_out}
  }
  set supply_layer M7
}
set memories [lmap inst [$block getInsts] {
  expr {[string match fakeram* [[$inst getMaster] getName]] ? $inst : [continue]}}]

# Check utilization
# The core area is the box around the rows and the blocks, since the rows
# stop at the blocks.
if {"utilization" in $rules} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set boxes [concat [lmap row [$block getRows] {$row getBBox}] \
               [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set percent [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]
  lassign $utilization_range least most
  if {$percent < $least || $percent > $most} {
    fail utilization "[format %.1f $percent]% lies outside $least% to $most%"
  } else {
    pass utilization "[format %.1f $percent]%"
  }
}

# Find a memory's pin edge: its signal pins lie on the master's west edge,
# which mirroring turns east.
proc pin_edge {inst} {
  set orient [$inst getOrient]
  if {$orient in {R0 MX}} {
    return west
  } elseif {$orient in {MY R180}} {
    return east
  }
  return turned
}

# Check the keep-outs beside the pin edges
if {"keepouts" in $rules} {
  set width [expr {round($keepout * $units)}]
  set crowded 0
  foreach memory $memories {
    set box [$memory getBBox]
    if {[pin_edge $memory] eq "west"} {
      set x0 [expr {[$box xMin] - $width}]
      set x1 [$box xMin]
    } else {
      set x0 [$box xMax]
      set x1 [expr {[$box xMax] + $width}]
    }
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![$inst isPlaced]} continue
      set cell [$inst getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
        fail keepouts "[$inst getName] stands in the pin channel of [$memory getName]"
        incr crowded
        break
      }
    }
  }
  if {!$crowded} {
    pass keepouts "[llength $memories] pin channels are free"
  }
}

# Check the port sides and order
if {"pins" in $rules} {
  set last -1
  set misplaced 0
  foreach group $port_groups {
    foreach name $group {
      set bits {}
      if {[$block findBTerm $name] ne "NULL"} {
        set bits [list $name]
      }
      for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
      if {![llength $bits]} {
        fail pins "no port $name"
        incr misplaced
        continue
      }
      foreach bit $bits {
        set pins [[$block findBTerm $bit] getBPins]
        if {![llength $pins]} {
          fail pins "$bit is not placed"
          incr misplaced
          continue
        }
        set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
        if {[$box yMax] != [$die yMax]} {
          fail pins "$bit is not on the north edge"
          incr misplaced
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x <= $last} {
          fail pins "$bit lies west of the port before it"
          incr misplaced
        }
        set last $x
      }
    }
  }
  if {!$misplaced} {
    pass pins "every port on the north edge in order"
  }
}

# Check the macro orientations
# In the core, memories west of the middle are mirrored (pins east) and
# those east of it are not (pins west). In the top, memories stand in facing
# pairs, each mirrored one with its partner's pin edge across one channel,
# and the cores keep R0.
if {"macros" in $rules} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set wrong 0
  foreach memory $memories {
    set box [$memory getBBox]
    set edge [pin_edge $memory]
    if {$level eq "ldpc_core"} {
      set want [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "east" : "west"}]
    } else {
      set want [expr {[$memory getOrient] eq "MY" ? "east" : "west"}]
      set partner_x [expr {$want eq "east" ? [$box xMax] : [$box xMin]}]
      set faced 0
      foreach other $memories {
        set other_box [$other getBBox]
        set gap [expr {$want eq "east" ? [$other_box xMin] - $partner_x : $partner_x - [$other_box xMax]}]
        if {$other ne $memory && $gap > 0 && $gap <= round(12 * $units) && [pin_edge $other] ne $edge
            && [$other_box yMin] == [$box yMin]} {
          set faced 1
        }
      }
      if {!$faced} {
        fail macros "[$memory getName] has no partner facing its pin edge"
        incr wrong
      }
    }
    if {$edge ne $want} {
      fail macros "[$memory getName] has its pins on the $edge edge, not the $want"
      incr wrong
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ldpc_core" && [$inst getOrient] ne "R0"} {
      fail macros "[$inst getName] is turned [$inst getOrient]"
      incr wrong
    }
  }
  if {!$wrong} {
    pass macros "[llength $memories] memories face their channels"
  }
}

# Follow a net through buffers and inverters to the next links of a chain: scan inputs of
# flops, scan inputs of cores, and the chain's scan output.
proc scan_links {net chain} {
  set links {}
  if {$net eq "NULL"} {
    return $links
  }
  foreach term [$net getBTerms] {
    if {[$term getName] eq "scan_out\[$chain\]"} {
      lappend links [list port $term]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} {
      lappend links [list flop $inst]
    } elseif {$master eq "ldpc_core" && $pin eq "scan_in\[$chain\]"} {
      lappend links [list core $inst]
    } elseif {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend links {*}[scan_links [$output getNet] $chain]
        }
      }
    }
  }
  return $links
}

# Check the scan chains
# Each chain runs from scan_in[i] through SI and QN pins (and through the
# cores' scan ports in the top) to scan_out[i], and every scan flop lies on
# exactly one chain.
if {"scan" in $rules} {
  set seen {}
  set broken 0
  set flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  set plain [lmap inst [$block getInsts] {expr {[string match DFFHQN* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  if {[llength $plain]} {
    fail scan "[llength $plain] flops have no scan twin, such as [[lindex $plain 0] getName]"
    incr broken
  }
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
      set links [scan_links $net $chain]
      if {[llength $links] != 1} {
        fail scan "chain $chain is cut or branches after $length flops"
        incr broken
        break
      }
      lassign [lindex $links 0] kind inst
      if {$kind eq "port"} {
        break
      } elseif {$kind eq "flop"} {
        incr length
        if {[dict exists $seen [$inst getName]]} {
          fail scan "[$inst getName] lies on two chains"
          incr broken
          break
        }
        dict set seen [$inst getName] $chain
        set net [[$inst findITerm QN] getNet]
      } else {
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      }
    }
    puts "check: chain $chain holds $length flops"
  }
  if {[dict size $seen] != [llength $flops]} {
    fail scan "[expr {[llength $flops] - [dict size $seen]}] scan flops lie on no chain"
    incr broken
  }
  if {!$broken} {
    pass scan "8 chains hold all [llength $flops] scan flops"
  }
}

# Check the routing layers
# The placement's layer range and the supply pins must stay within the
# specification's top layers.
if {"layers" in $rules} {
  set limits [open signoff/$level.limits.toml]
  set text [read $limits]
  close $limits
  regexp {top_layer\s*=\s*"(M[0-9])"} $text -> top_layer
  set script [open flow/$level/place.tcl]
  set text [read $script]
  close $script
  set bad 0
  if {![regexp {set_routing_layers -signal M[0-9]-(M[0-9]) -clock M[0-9]-(M[0-9])} $text -> signal_top clock_top]} {
    fail layers "flow/$level/place.tcl sets no routing layers"
    incr bad
  } elseif {$signal_top > $top_layer || $clock_top > $top_layer} {
    fail layers "the flow routes up to $signal_top and $clock_top, above $top_layer"
    incr bad
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$term getSigType] in {POWER GROUND}} {
          if {$layer ne $supply_layer} {
            fail layers "supply pin [$term getName] lies on $layer, not $supply_layer"
            incr bad
          }
        } elseif {$layer > $top_layer} {
          fail layers "port [$term getName] lies on $layer, above $top_layer"
          incr bad
        }
      }
    }
  }
  if {!$bad} {
    pass layers "signals up to $top_layer, supply pins on $supply_layer"
  }
}

if {$faults} {
  puts "check: $faults faults in $def_file"
  exit 1
}
puts "check: $def_file passes"
exit 0
