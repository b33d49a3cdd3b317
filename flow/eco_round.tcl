# Jericho-PKE repair rounds on the routed layout
#
# The first round extracts the routed wires, routes the design globally
# again, buffers the registers hung on clock trunk nets, repairs slew, load,
# setup and hold, legalizes the new and resized cells and routes the design
# in detail again. Repair times the nets that it leaves alone with the
# extracted parasitics and the nets that it makes or changes with
# global-route estimates. Without fresh global routes it took wire-load
# models for those (EST-0027), which carry no wire in this kit, and its
# buffers came out too weak once routed (42 slew and 3 load misses at
# sign-off).
#
# Each later round is an ECO: it extracts a copy, repairs what that copy
# still misses with the clock nets held, legalizes only the new and resized
# cells and routes only the nets whose pins changed or moved. Routing the
# whole design again in a last round moved setup at slow from +0.333 to
# -0.043 ns and left the antenna diodes of its last routing unrepaired
# (9 slew misses), on the trial that placed capture registers beside the
# SRAM pins.

# A net's pins, sorted
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Write the timing figures of the loaded parasitics
proc write_timing_figures {channel label} {
  puts $channel "$label: worst setup slack at slow [format %.3f [sta::worst_slack -max -corner slow]] ns"
  puts $channel "$label: total negative slack at slow [format %.3f [sta::total_negative_slack -max -corner slow]] ns"
  puts $channel "$label: worst hold slack at fast [format %.3f [sta::worst_slack -min -corner fast]] ns"
  puts $channel "$label: worst hold slack at slow [format %.3f [sta::worst_slack -min -corner slow]] ns"
  # The counts need the limit checks run first
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::redirectStringEnd
  puts $channel "$label: slew misses [sta::max_slew_violation_count], load misses [sta::max_capacitance_violation_count], fanout misses [sta::max_fanout_violation_count]"
  flush $channel
}

# Buffer the registers hung on clock trunk nets
# The tree builder left a few registers on nets that drive leaf buffers,
# up to 300 um from the driver, where their clock slew passed 150 ps at the
# typical corner. Each gets a clock buffer of its own beside it, which also
# brings its arrival nearer the leaves' one buffer later.
proc buffer_trunk_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set trunk_registers 0
  foreach net [$block getNets] {
    set driver ""
    set buffers 0
    set register_pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match clkbuf_* [$inst getName]]} {
        incr buffers
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend register_pins $iterm
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || $buffers == 0} {
      continue
    }
    foreach iterm $register_pins {
      incr trunk_registers
      set box [[$iterm getInst] getBBox]
      set x [expr {[$box xMin] / double($dbu)}]
      set y [expr {[$box yMin] / double($dbu)}]
      insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins [[$iterm getInst] getName]/CLK] \
        -buffer_cell sg13g2_buf_2 -location [list $x $y] \
        -buffer_name clkbuf_trunk_$trunk_registers -net_name clknet_trunk_$trunk_registers
    }
  }
  puts "Buffered $trunk_registers registers on clock trunk nets"
  return $trunk_registers
}

# Take out every signal wire and route the design globally again
# The router cannot read back its own off-grid access wires at the SRAM
# pins (DRT-1010, non-orthogonal wire), so no old wire is kept. The global
# routes kept in the database miss the pins of cells added since, which
# stops repair (RSZ-0074), so they are made again with the global-route
# stage's layer adjustments.
proc global_route_again {congestion_file} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  grt::clear
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -congestion_iterations 30 -congestion_report_file $congestion_file
}

# Route every signal net in detail from the guides, then repair antennas
proc route_again {violations_file antennas_file} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $violations_file -droute_end_iter 64 -verbose 1

  # Repair antennas on the new wires, up to three rounds
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    incr rounds
    remove_fillers
    repair_antennas -iterations 1 -ratio_margin 10
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    detailed_route -output_drc $violations_file -droute_end_iter 64 -verbose 1
  }
  check_antennas -report_file $antennas_file
  if {![design_is_routed]} {
    error "the design has unrouted nets"
  }
  return $rounds
}

# The first round of repair on extracted parasitics, ending routed
proc repair_round {round summary} {
  global flow_build
  set block [ord::get_db_block]

  # Note each cell's master and place, and each net's pins
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # Read extracted parasitics
  set spef $flow_build/eco_round${round}_before.spef
  extract_copy $spef
  write_timing_figures $summary "round $round, before"
  report_checks -path_delay max -corner slow -group_path_count 10 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators

  # Buffer trunk registers ahead of the global route
  # insert_buffer stops with a floating-point exception (signal 8) once
  # repair estimates from incremental global routes.
  remove_fillers
  set trunk_registers 0
  if {$round == 1} {
    set trunk_registers [buffer_trunk_registers]
  }

  # Estimate new nets from global routes, keep the extracted ones
  global_route_again $flow_build/eco_round${round}_congestion.rpt
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_spef $spef

  # Repair slew and load
  # Long wires from the SRAM outputs and to the result port broke the
  # Liberty limits once extracted, which the global-route estimate hid.
  repair_design -slew_margin 15 -cap_margin 15

  # Repair setup, then hold
  repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap,buffer" -verbose
  repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -verbose
  detailed_placement
  check_placement -verbose

  # Count the new, resized and moved cells and the nets whose pins changed
  set changed_cells 0
  set changed_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set changed_nets $name 1
    }
  }
  puts "Round $round changed $changed_cells cells and [dict size $changed_nets] nets"
  global_route -end_incremental -congestion_report_file $flow_build/eco_round${round}_congestion_repair.rpt

  set antenna_rounds [route_again $flow_build/eco_round${round}_violations.rpt $flow_build/eco_round${round}_antennas.rpt]
  puts $summary "round $round: trunk registers buffered $trunk_registers, cells changed $changed_cells, nets changed [dict size $changed_nets]"
  puts $summary "round $round: router violations [detailed_route_num_drvs], antenna repair rounds $antenna_rounds"
  flush $summary
}

# Tell whether the loaded parasitics leave nothing to repair
# The margins keep a few picoseconds for the difference between this
# timer's figures and sign-off's (1 ps on the layout of b977ab6).
proc timing_clean {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::redirectStringEnd
  return [expr {[sta::worst_slack -max -corner slow] >= 0.02
    && [sta::worst_slack -min -corner fast] >= 0.02
    && [sta::worst_slack -min -corner slow] >= 0.02
    && [sta::max_slew_violation_count] == 0
    && [sta::max_capacitance_violation_count] == 0
    && [sta::max_fanout_violation_count] == 0}]
}

# One ECO round on the parasitics of an extracted copy, ending routed
# Returns 1 if the copy left nothing to repair, and the round then changes
# nothing.
proc repair_incremental {round summary} {
  global flow_build
  set block [ord::get_db_block]

  set spef $flow_build/eco_round${round}_before.spef
  extract_copy $spef
  write_timing_figures $summary "round $round, before"
  if {[timing_clean]} {
    puts $summary "round $round: nothing left to repair"
    flush $summary
    return 1
  }
  report_checks -path_delay max -corner slow -group_path_count 10 -format end
  report_checks -path_delay min -corner fast -group_path_count 10 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators

  # Note each cell's master and place, and each net's pins
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # Estimate the nets that repair makes or changes from their placement
  # The guides kept in the database miss the pins of cells added since they
  # were made (RSZ-0074). The extracted parasitics stand for every other net.
  remove_fillers
  estimate_parasitics -placement
  read_spef $spef

  # Repair with the clock nets held
  # Hold repair reads the arrivals of the routed tree, which stay true only
  # while no clock net changes.
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets $net
      $net setDoNotTouch 1
    }
  }
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap,buffer" -verbose
  repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -verbose
  foreach net $clock_nets {
    $net setDoNotTouch 0
  }

  # Legalize the new and resized cells only
  set statuses [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      dict set statuses $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose

  # Find the new, resized and moved cells and the nets whose pins changed
  set changed_cells 0
  set changed_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set changed_nets $name 1
    }
  }

  # Take out the changed nets' wires and route them globally
  # The global router takes up only the nets without a detailed wire.
  set clock_changed 0
  foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_changed
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Round $round changed $changed_cells cells and [dict size $changed_nets] nets, $clock_changed of them clock nets"
  grt::clear
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -congestion_iterations 30 -congestion_report_file $flow_build/eco_round${round}_congestion.rpt

  set antenna_rounds [route_again $flow_build/eco_round${round}_violations.rpt $flow_build/eco_round${round}_antennas.rpt]
  puts $summary "round $round: cells changed $changed_cells, nets changed [dict size $changed_nets], clock nets changed $clock_changed"
  puts $summary "round $round: router violations [detailed_route_num_drvs], antenna repair rounds $antenna_rounds"
  flush $summary
  return 0
}
