# Scan chain stitching

# Trace a clock pin back to its port, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [[$iterm getInst] getName] comes from $master [$inst getName]"
    }
  }
  error "clock of [[$iterm getInst] getName] reaches no port"
}

# Net on a flop's Q, created if the flop uses only Q_N
proc output_net {block inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $pin connect $net
  }
  return $net
}

proc stitch_scan_chains {chain_count band_height} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # Group the scan flops by clock domain
  # A synchroniser's second stage follows its first stage directly, so that
  # the first stage feeds nothing but the second, and no chain ends on it.
  set domains [dict create]
  set second_stages [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[regexp {^(.*)second_stage(.*)$} $name -> prefix suffix]} {
      dict set second_stages "${prefix}first_stage$suffix" $inst
      continue
    }
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }

  # Share the chains out by flop count, at least one a domain
  set flop_count 0
  dict for {clock flops} $domains {
    incr flop_count [llength $flops]
  }
  set shares [dict create]
  set given 0
  dict for {clock flops} $domains {
    set share [expr {max(1, int(round($chain_count * [llength $flops] / double($flop_count))))}]
    dict set shares $clock $share
    incr given $share
  }
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
  dict incr shares $largest [expr {$chain_count - $given}]

  # Cut each domain into vertical slices and snake through each slice
  set chains {}
  foreach clock [lsort [dict keys $domains]] {
    set flops [dict get $domains $clock]
    set located {}
    foreach inst $flops {
      set box [$inst getBBox]
      lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}]]
    }
    set located [lsort -real -index 1 $located]
    set share [dict get $shares $clock]
    set size [expr {int(ceil([llength $located] / double($share)))}]
    for {set slice 0} {$slice < $share} {incr slice} {
      set members [lrange $located [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]]
      set ordered {}
      foreach member $members {
        lassign $member inst x y
        set band [expr {int(floor($y / $band_height))}]
        lappend ordered [list $inst $band [expr {$band % 2 ? -$x : $x}]]
      }
      set ordered [lsort -real -index 2 $ordered]
      set ordered [lsort -integer -index 1 $ordered]
      set chain {}
      foreach member $ordered {
        set inst [lindex $member 0]
        lappend chain $inst
        if {[dict exists $second_stages [$inst getName]]} {
          lappend chain [dict get $second_stages [$inst getName]]
          dict unset second_stages [$inst getName]
        }
      }
      lappend chains [list $clock $chain]
    }
  }
  if {[dict size $second_stages]} {
    error "second stages without a first stage: [dict keys $second_stages]"
  }

  # Stitch each chain from scan_in to scan_out
  # scan_out is gated by test_mode, so that it stays low in functional mode.
  set test_mode [$block findNet test_mode]
  set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
  set index 0
  foreach entry $chains {
    lassign $entry clock chain
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $block $inst]
    }

    set port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]

    # Replace the tie that held the port low
    foreach iterm [$port_net getITerms] {
      set tie [$iterm getInst]
      if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
        error "scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
      }
      $iterm disconnect
      odb::dbInst_destroy $tie
    }

    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $test_mode
    [$gate findITerm B] connect $previous
    [$gate findITerm X] connect $port_net
    set box [$port getBBox]
    $gate setLocation [$box xMin] [expr {[[$block getCoreArea] yMin]}]
    $gate setPlacementStatus PLACED

    puts [format "Chain %d: %4d flops on %s" $index [llength $chain] $clock]
    incr index
  }
}
