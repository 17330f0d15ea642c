# Scan flops and chains

# Swap every DFFHQN for the SDFH of the same drive and Vt. The kit has no
# scan twin of DFFHQx4, which synthesis therefore never uses. SDFH has only a
# QN output like DFFHQN, so the function is kept and the chains invert.
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "swap_scan_flops: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect [[$scan_inst findITerm QN] getNet]
    incr count
  }
  puts "scan: swapped $count flops"
  return $count
}

# Order the scan flops by location and stitch them into chains from
# scan_in[i] to scan_out[i]. The flops are taken row band by row band in a
# snake from north to south, and the order is cut into equal chains, so that
# no link crosses far. Each chain may then pass through blocks given as
# {instance in_pin out_pin}.
proc stitch_scan_chains {count {blocks {}}} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band_height [expr {4 * $row_height}]
  set keyed {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      set band [expr {-($y / $band_height)}]
      lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
  }
  set flops [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set length [expr {([llength $flops] + $count - 1) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set order [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set in_net [port_net "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set previous $in_net
    foreach inst $order {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }
    foreach entry $blocks {
      lassign $entry name in_pin out_pin
      set inst [$block findInst $name]
      set in_term [$inst findITerm "$in_pin\[$chain\]"]
      $in_term disconnect
      $in_term connect $previous
      set out_iterm [$inst findITerm "$out_pin\[$chain\]"]
      set previous [$out_iterm getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_${name}_$chain"]
        $out_iterm connect $previous
      }
    }
    connect_scan_out $block $out_term $previous
    puts "scan: chain $chain holds [llength $order] flops"
  }
}

# Drive a scan output from the chain's last net, and remove the tie cell
# and buffers that drove it low.
proc connect_scan_out {block out_term net} {
  set old_net [$out_term getNet]
  if {$old_net eq $net} {
    return
  }
  $out_term disconnect
  remove_dangling_driver $old_net
  $out_term connect $net
}

proc remove_dangling_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads]} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      continue
    }
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? [$pin getNet] : [continue]}}]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling_driver $input
    }
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# Give the net of a port, and make one for a port that drives nothing.
proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "port_net: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}
