# Jericho-PKE4 floorplan

source $::env(PROJECT_DIR)/flow/load.tcl
read_design $flow_build/synth.v
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the macros by master and by their wrapper's instance name
proc find_macro {wrapper master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "${wrapper}\[./\]u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

set wide RM_IHPSG13_1P_256x48_c2_bm_bist
set narrow RM_IHPSG13_1P_256x16_c2_bm_bist
set modulus [find_macro u_mem_modulus $wide]
set ladder [find_macro u_mem_ladder $wide]
set operand [find_macro u_mem_operand $wide]
set product_a [find_macro u_mem_product_a $wide]
set product_b [find_macro u_mem_product_b $wide]
set exponent [find_macro u_mem_exponent $narrow]

# Measure the synthesized area
# Synthesis buffers are left out, since they are removed below and the
# resizer buffers again from placement.
set cell_area 0.0
set buffer_area 0.0
set macro_area 0.0
set cell_count 0
set buffer_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_buf_* [$master getName]]} {
    set buffer_area [expr {$buffer_area + $area}]
    incr buffer_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "Synthesized: %d cells, %.0f um2, and %d buffers, %.0f um2" $cell_count $cell_area $buffer_count $buffer_area]
puts [format "Macros: %.0f um2" $macro_area]

# Size the outline by the release's rule
# 53% of the synthesized cells, without buffers, and of the macros, at a
# width of 1.6 times the height on whole sites and rows. The first
# synthesis of the derivative's sources set the outline below, which stays
# fixed, so a later netlist only reports what the rule would give.
set site_width 0.48
set row_height 3.78
set sized_area [expr {($cell_area + $macro_area) / 0.53}]
set sized_height [expr {ceil(sqrt($sized_area / 1.6) / $row_height) * $row_height}]
set sized_width [expr {ceil(1.6 * $sized_height / $site_width) * $site_width}]
puts [format "Rule: (%.0f + %.0f) / 0.53 = %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $sized_area $sized_width $sized_height]

# Use the outline fixed at the first synthesis
set core_width 1754.40
set core_height 1096.20
if {$sized_width > $core_width || $sized_height > $core_height} {
  puts "Note: this netlist would size a larger core than the fixed outline"
}

# Keep the core on the track grid, 0.48 um across and 0.42 um up
set margin_x 10.08
set margin_y 11.34
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

# Put signal tracks on the cells' pin grid
# The platform's tracks miss the cells' 0.48 x 0.42 um grid, which slows routing.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Core edges and macro sizes
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set middle [expr {($bottom + $top) / 2}]
set wide_width [expr {[[$modulus getMaster] getWidth] / double($dbu)}]
set wide_height [expr {[[$modulus getMaster] getHeight] / double($dbu)}]
set narrow_width [expr {[[$exponent getMaster] getWidth] / double($dbu)}]
set narrow_height [expr {[[$exponent getMaster] getHeight] / double($dbu)}]
set halo 20.0
set channel 40.0

# Place the macros
# Every macro has its pins on the lower long edge in R0, so R0 faces them
# south and MX north. R90 turns that edge to the east and MXR90 to the west.
# place_macro measures a mirrored quarter turn unturned and rejects it
# (MPL-0034), so the database places them.
proc put_macro {inst x y orientation} {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Place the north strip, pins facing south
put_macro $modulus $left [expr {$top - $wide_height}] R0
put_macro $ladder [expr {$left + $wide_width + $channel}] [expr {$top - $wide_height}] R0

# Place the south strip, pins facing north
put_macro $product_a $left $bottom MX
put_macro $product_b [expr {$left + $wide_width + $channel}] $bottom MX

# Turn the exponent macro against the west edge, pins facing east
put_macro $exponent $left [expr {$middle - $narrow_width / 2}] R90

# Stand the operand macro against the east edge, pins facing west
# Laid along the width, it split the east third of the core, and nets
# between the north-east and the south-east had to detour round it. Upright,
# it leaves a full-height column between it and the strips.
put_macro $operand [expr {$right - $wide_height}] [expr {$middle - $wide_width / 2}] MXR90

foreach inst [list $modulus $ladder $operand $product_a $product_b $exponent] {
  set box [$inst getBBox]
  puts [format "%-28s %-4s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Place the pins by side
# West pins keep clear of the macros on that edge, and the result pins lie
# on the east edge below the operand macro, beside the result stage. North
# and south pins sit in the free eastern corners, away from the strips.
set strip_end [expr {$left + 2 * $wide_width + $channel + $halo}]
set exponent_top [expr {$middle + $narrow_width / 2 + $halo}]
set north_strip_bottom [expr {$top - $wide_height - $halo}]
set operand_bottom [expr {$middle - $wide_width / 2 - $halo}]

set west_pins [get_ports {op_data[*] op_valid op_ready}]
set east_pins [get_ports {res_data[*] res_valid res_ready}]
set north_pins [get_ports {s_axi_* irq}]
set south_pins [get_ports {core_clk cfg_clk core_rst_n cfg_rst_n test_mode scan_en scan_in[*] scan_out[*]}]

set_io_pin_constraint -pin_names $west_pins -region "left:$exponent_top-$north_strip_bottom"
set_io_pin_constraint -pin_names $east_pins -region "right:[expr {$bottom + $halo}]-$operand_bottom"
set_io_pin_constraint -pin_names $north_pins -region "top:$strip_end-$right"
set_io_pin_constraint -pin_names $south_pins -region "bottom:$strip_end-$right"
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# Spread the tie cells
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

# Remove the buffers that synthesis inserted
# The resizer buffers again from placement, and it judges those better.
remove_buffers

# Report the start utilization
# The tie cells that repair_tie_fanout gave each pin are counted apart,
# since placement shares them again.
set start_area 0.0
set tie_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match sg13g2_tie* [$master getName]]} {
    set tie_area [expr {$tie_area + $area}]
  } else {
    set start_area [expr {$start_area + $area}]
  }
}
puts [format "Start: cells and macros fill %.1f%% of the core after buffer removal, %.1f%% with the tie cells" \
  [expr {100.0 * $start_area / ($core_width * $core_height)}] [expr {100.0 * ($start_area + $tie_area) / ($core_width * $core_height)}]]

# Replace flops with scan flops
# Scan enable is joined now so that placement sees its load. Scan data is
# stitched after global placement. The swap must come before the power grid.
scan_replace
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable_pin [$inst findITerm SCE]
  if {$enable_pin ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $enable_pin connect $scan_enable
    incr scan_flops
  }
}
puts "Scan flops: $scan_flops"

write_db $flow_build/floorplan.odb
