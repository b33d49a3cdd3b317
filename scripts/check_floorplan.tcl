# Floorplan and scan check

set database $::env(CHECK_DATABASE)
puts "Checking $database"
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0

proc report {ok message} {
  global failures
  if {$ok} {
    puts "  pass  $message"
  } else {
    puts "  FAIL  $message"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Outline and utilization
puts "Outline"
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$core_width / $core_height}]
report [expr {abs($aspect - 1.6) < 0.01}] [format "core %.1f x %.1f um, width %.3f times the height (1.6)" $core_width $core_height $aspect]

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}

# Compare the outline with the synthesized area at 53%, without synthesis buffers
set statistics $::env(CHECK_STATISTICS)
set synthesized 0.0
if {[file exists $statistics]} {
  foreach line [split [read [open $statistics]] "\n"] {
    if {![regexp {^\s*([0-9]+)\s+[0-9.eE+-]+\s+(\S+)$} $line -> count name]} continue
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL" && ![string match sg13g2_buf_* $name]} {
      set synthesized [expr {$synthesized + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
set planned [expr {100.0 * $synthesized / $core_area}]
report [expr {$planned > 52.0 && $planned <= 53.0}] [format "synthesized cells without buffers, and macros, fill %.1f%% of the core (53%%)" $planned]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report [expr {$utilization < 70.0}] [format "placed cells and macros fill %.1f%% of the core (at most 70%%)" $utilization]

# Macros by wrapper, with the side their pins face
puts "Macros"
set plan {
  u_mem_modulus   RM_IHPSG13_1P_256x48_c2_bm_bist south
  u_mem_ladder    RM_IHPSG13_1P_256x48_c2_bm_bist south
  u_mem_operand   RM_IHPSG13_1P_256x48_c2_bm_bist west
  u_mem_product_a RM_IHPSG13_1P_256x48_c2_bm_bist north
  u_mem_product_b RM_IHPSG13_1P_256x48_c2_bm_bist north
  u_mem_exponent  RM_IHPSG13_1P_256x16_c2_bm_bist east
}
report [expr {[llength $macros] == 6}] "[llength $macros] macros (6)"

# Return the side of the box that the macro's signal pins lie on
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set shapes [$iterm getGeometries]
    if {![llength $shapes]} continue
    set shape [lindex $shapes 0 1]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set distances [list \
      west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr sides $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

set boxes [dict create]
foreach {wrapper master facing} $plan {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match "${wrapper}\[./\]u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    report 0 "$wrapper: [llength $found] instances of $master"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  dict set boxes $wrapper [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  set side [pin_side $inst]
  report [expr {$side eq $facing && [$inst isFixed]}] "$wrapper [$inst getOrient], pins face $side ($facing), fixed"
}

# Check each macro's place against the edges and its neighbours
proc near {a b} {
  return [expr {abs($a - $b) < 0.01}]
}
if {[dict size $boxes] == 6} {
  lassign [dict get $boxes u_mem_modulus] modulus_left modulus_bottom modulus_right modulus_top
  lassign [dict get $boxes u_mem_ladder] ladder_left ladder_bottom ladder_right ladder_top
  lassign [dict get $boxes u_mem_product_a] product_a_left product_a_bottom product_a_right product_a_top
  lassign [dict get $boxes u_mem_product_b] product_b_left product_b_bottom product_b_right product_b_top
  lassign [dict get $boxes u_mem_exponent] exponent_left exponent_bottom exponent_right exponent_top
  lassign [dict get $boxes u_mem_operand] operand_left operand_bottom operand_right operand_top
  set middle [expr {($core_bottom + $core_top) / 2}]

  report [expr {[near $modulus_left $core_left] && [near $modulus_top $core_top]}] "u_mem_modulus flush with the core's north-west corner"
  report [expr {[near $ladder_top $core_top] && $ladder_left > $modulus_right && $ladder_right < $core_right - 100}] "u_mem_ladder in the north strip, east of u_mem_modulus, north-east corner free"
  report [expr {[near $product_a_left $core_left] && [near $product_a_bottom $core_bottom]}] "u_mem_product_a flush with the core's south-west corner"
  report [expr {[near $product_b_bottom $core_bottom] && $product_b_left > $product_a_right && $product_b_right < $core_right - 100}] "u_mem_product_b in the south strip, east of u_mem_product_a, south-east corner free"
  report [expr {[near $exponent_left $core_left] && $exponent_bottom > $product_a_top && $exponent_top < $modulus_bottom}] "u_mem_exponent flush with the west edge, between the strips"
  report [expr {[near $operand_right $core_right] && abs(($operand_bottom + $operand_top) / 2 - $middle) < 4 && $operand_top - $operand_bottom > $operand_right - $operand_left}] "u_mem_operand upright, flush with the east edge at mid-height"
  report [expr {$operand_left > max($ladder_right, $product_b_right) + 40}] "a column free of macros between u_mem_operand and the strips"

  # Channels between macros, 40 um at least
  set names [dict keys $boxes]
  set narrowest 1e9
  foreach first $names {
    foreach second $names {
      if {[string compare $first $second] >= 0} continue
      lassign [dict get $boxes $first] a_left a_bottom a_right a_top
      lassign [dict get $boxes $second] b_left b_bottom b_right b_top
      set gap_x [expr {max($b_left - $a_right, $a_left - $b_right)}]
      set gap_y [expr {max($b_bottom - $a_top, $a_bottom - $b_top)}]
      set narrowest [expr {min($narrowest, max($gap_x, $gap_y))}]
    }
  }
  report [expr {$narrowest >= 40.0}] [format "narrowest channel between macros %.1f um (40)" $narrowest]

  # Halos, 20 um clear of cells
  set intruders 0
  foreach inst $cells {
    set box [$inst getBBox]
    dict for {wrapper macro} $boxes {
      lassign $macro left bottom right top
      if {[microns [$box xMax]] > $left - 20 && [microns [$box xMin]] < $right + 20 &&
          [microns [$box yMax]] > $bottom - 20 && [microns [$box yMin]] < $top + 20} {
        incr intruders
      }
    }
  }
  report [expr {$intruders == 0}] "$intruders cells within the 20 um halos"
}

# Pins by side
puts "Pins"
set die [$block getDieArea]
set sides {
  west  {op_data* op_valid op_ready}
  east  {res_data* res_valid res_ready}
  north {s_axi_* irq}
  south {core_clk cfg_clk core_rst_n cfg_rst_n test_mode scan_en scan_in* scan_out*}
}
set misplaced {}
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$expected eq ""} {
    lappend unplanned $name
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set actual ""
      if {[$box xMin] == [$die xMin]} {set actual west}
      if {[$box xMax] == [$die xMax]} {set actual east}
      if {[$box yMin] == [$die yMin]} {set actual south}
      if {[$box yMax] == [$die yMax]} {set actual north}
      if {$actual ne $expected} {
        lappend misplaced "$name on [expr {$actual eq {} ? {no edge} : $actual}]"
      }
      if {[[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend misplaced "$name on [[$box getTechLayer] getName]"
      }
    }
  }
}
report [expr {![llength $misplaced]}] "signal pins on their sides and on Metal2 to Metal5 [lrange $misplaced 0 5]"
report [expr {![llength $unplanned]}] "every signal pin has a side [lrange $unplanned 0 5]"

# Keep the result pins below the operand macro
if {[dict exists $boxes u_mem_operand]} {
  set operand_bottom [lindex [dict get $boxes u_mem_operand] 1]
  set above {}
  foreach bterm [$block getBTerms] {
    if {![string match res_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[microns [$box yMax]] > $operand_bottom} {
          lappend above [$bterm getName]
        }
      }
    }
  }
  report [expr {![llength $above]}] "result pins below u_mem_operand [lrange $above 0 5]"
}

# Layers
puts "Layers"
set max_layer [$block getMaxRoutingLayer]
set top_metal [[[ord::get_db] getTech] findLayer Metal5]
report [expr {$max_layer > 0 && $max_layer <= [$top_metal getRoutingLevel]}] "signal routing ends at routing level $max_layer (Metal5 is [$top_metal getRoutingLevel])"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top_metal getRoutingLevel]} {
      incr high_wires
    }
  }
}
report [expr {$high_wires == 0}] "$high_wires signal wires above Metal5"
set top_shapes 0
set supply_pin_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
      if {[$shape isVia] && [string match *TopVia2* [[$shape getBlockVia] getName]]} {
        incr top_shapes
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
report [expr {$top_shapes == 0}] "$top_shapes supply shapes on TopMetal2"
report [expr {[dict keys $supply_pin_layers] eq "TopMetal1"}] "supply pins on [dict keys $supply_pin_layers] (TopMetal1)"

# Scan chains
puts "Scan chains"

# Follow a net through buffers to the pins it reaches
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[loads_through_buffers [[$inst findITerm X] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Follow a pin back through buffers, inverters and clock gates to a port
proc source_port {iterm} {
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
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops {}
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend flops $inst
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  }
}
report [expr {$plain_flops == 0}] "$plain_flops flops without scan"

set chained [dict create]
set chain_count 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set clocks [dict create]
  set length 0
  set last ""
  set problem ""
  while {1} {
    set next {}
    set gates {}
    foreach iterm [loads_through_buffers $net] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next [$iterm getInst]
      } else {
        lappend gates $iterm
      }
    }
    if {[llength $next] > 1} {
      set problem "branches after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    if {[llength $next] == 0} {
      break
    }
    set last [lindex $next 0]
    if {[dict exists $chained [$last getName]]} {
      set problem "[$last getName] is in two chains"
      break
    }
    dict set chained [$last getName] $index
    dict set clocks [source_port [$last findITerm CLK]] 1
    incr length
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL"} {
      set problem "[$last getName] has no Q net"
      break
    }
  }

  # Check the end of the chain: an AND with test_mode driving scan_out
  set gated 0
  if {$problem eq "" && $last ne ""} {
    foreach iterm $gates {
      set gate [$iterm getInst]
      if {![string match sg13g2_and2_* [[$gate getMaster] getName]]} continue
      set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
      if {[source_port [$gate findITerm $other]] ne "test_mode"} continue
      set output [[$gate findITerm X] getNet]
      set reached ""
      while {$output ne "NULL" && $reached eq ""} {
        foreach bterm [$output getBTerms] {
          set reached [$bterm getName]
        }
        if {$reached ne ""} break
        set buffer ""
        foreach load [$output getITerms] {
          if {![$load isOutputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
            set buffer [$load getInst]
          }
        }
        if {$buffer eq ""} break
        set output [[$buffer findITerm X] getNet]
      }
      if {$reached eq "scan_out\[$index\]"} {
        set gated 1
      }
    }
  }
  set first_stage_end [expr {$last ne "" && [string match *first_stage* [$last getName]]}]
  set clock_names [dict keys $clocks]
  set ok [expr {$problem eq "" && $length > 0 && $gated && [llength $clock_names] == 1 && [lindex $clock_names 0] ne "" && !$first_stage_end}]
  report $ok [format "chain %d: %d flops on %s%s%s%s" $index $length [join $clock_names ,] \
    [expr {$gated ? "" : ", scan_out not gated by test_mode"}] \
    [expr {$first_stage_end ? ", ends on a synchroniser's first stage" : ""}] \
    [expr {$problem eq "" ? "" : ", $problem"}]]
  incr chain_count
}
report [expr {$chain_count == 8}] "$chain_count chains (8)"
report [expr {[dict size $chained] == [llength $flops]}] "[dict size $chained] of [llength $flops] scan flops in chains"

# A synchroniser's first stage may feed only its second stage
set crowded {}
foreach inst $flops {
  if {![string match *first_stage* [$inst getName]]} continue
  set loads {}
  foreach iterm [loads_through_buffers [[$inst findITerm Q] getNet]] {
    dict set loads [[$iterm getInst] getName] 1
  }
  if {[dict size $loads] != 1} {
    lappend crowded [$inst getName]
  }
}
report [expr {![llength $crowded]}] "synchroniser first stages that feed more than one cell: [llength $crowded] [lrange $crowded 0 3]"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
