# Jericho-PKE4 clock tree

source $::env(PROJECT_DIR)/flow/load.tcl
source /opt/signoff/sdc.tcl
source $::env(PROJECT_DIR)/flow/clock_arrivals.tcl
source $::env(PROJECT_DIR)/pke4/clock_tree.tcl
source $::env(PROJECT_DIR)/pke4/spares.tcl
read_design $flow_build/place.odb
set block [ord::get_db_block]

# Keep the platform's excluded cells out of the tree and repair
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]

# Route clocks on Metal4 and Metal5
# The global router keeps clock nets there, so the tree is built and
# repaired with those layers' resistance and capacitance.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_wire_rc -clock -layers {Metal4 Metal5}

# Put each SRAM's clock gate beside its clock pin
# The gate, sg13g2_slgcp_1 and the library's only size, drives the SRAM's
# clock pin alone. The placer leaves it near the logic that drives its
# enable: on the layout of d508c17 the operand SRAM's gate stood 330 um
# from its pin, and that wire (70 fF) slowed the clock edge at the pin to
# 0.630 ns against the SRAM's limit of 0.595 ns at the slow corner. Each
# gate goes just outside the halo, facing the pin, before the tree is
# built, so that the tree's buffers drive the long wire instead, and
# legalization puts it on the nearest free row.
set dbu [$block getDefUnits]
set reach [expr {round(22.0 * $dbu)}]
foreach port {modulus ladder operand product_a product_b exponent} {
  set gate [$block findInst u_${port}_port.u_macro_gate.u_cell]
  set clock_pin ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set clock_pin $iterm
    }
  }
  if {$clock_pin eq ""} {
    error "the $port SRAM's clock gate drives no SRAM"
  }
  set box [[$clock_pin getInst] getBBox]
  lassign [$clock_pin getAvgXY] found x y
  set distances [list \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  switch [lindex [lsort -stride 2 -index 1 -integer $distances] 0] {
    west {set x [expr {[$box xMin] - $reach - [[$gate getMaster] getWidth]}]}
    east {set x [expr {[$box xMax] + $reach}]}
    south {set y [expr {[$box yMin] - $reach - [[$gate getMaster] getHeight]}]}
    north {set y [expr {[$box yMax] + $reach}]}
  }
  lassign [$gate getLocation] old_x old_y
  $gate setLocation $x $y
  puts [format "Moved the %s SRAM's clock gate %.1f um, beside its clock pin" $port \
    [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]]
}
detailed_placement

# Build both trees
# The library's fanout limit of 8 binds clock nets too, so leaves are
# clustered by 8 at most and the trunk is buffered every 200 um.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16
set_propagated_clock [all_clocks]

# Clock the SRAMs early
# Their address and data inputs need up to 1.38 ns of hold at the slow
# corner, but the tree builder delays each SRAM's clock gate to the
# registers' insertion delay. The gate is moved ahead of those delay
# buffers instead, which also helps the read path and costs only write
# setup, where the SRAMs have nanoseconds to spare.
foreach port {modulus ladder operand product_a product_b exponent} {
  set clock_pin [[$block findInst u_${port}_port.u_macro_gate.u_cell] findITerm CLK]
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  if {$net ne [$clock_pin getNet]} {
    puts "Moving the $port SRAM's clock gate from [[$clock_pin getNet] getName] to [$net getName]"
    $clock_pin disconnect
    $clock_pin connect $net
  }
}

# Remove the delay buffers left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
}

# Hang the registers left on trunk nets on leaf buffers
# The tree builder leaves a few registers on nets that drive leaf buffers,
# far from the driver and one buffer early. Each gets a buffer of its own
# beside it, so that no later stage has to touch a clock net.
set trunk_registers 0
foreach iterm [dict get [walk_clock_trees] trunk_sinks] {
  incr trunk_registers
  set inst [$iterm getInst]
  set box [$inst getBBox]
  insert_buffer -net [get_nets [[$iterm getNet] getName]] -load_pins [get_pins [pin_name $iterm]] \
    -buffer_cell sg13g2_buf_2 -location [list [expr {[$box xMin] / double([$block getDefUnits])}] [expr {[$box yMin] / double([$block getDefUnits])}]] \
    -buffer_name clkbuf_trunk_$trunk_registers -net_name clknet_trunk_$trunk_registers
}
puts "Hung $trunk_registers trunk registers on leaf buffers of their own"
estimate_parasitics -placement

# Split clock nets over the library's fanout limit
# On the small cfg_clk tree the builder joined all 32 leaf buffers to the
# root buffer.
split_clock_nets
estimate_parasitics -placement

# Delay cfg_clk to core_clk's insertion delay
# Paths between the two domains are timed as synchronous, but the tree
# builder balances each clock on its own, so cfg_clk's smaller tree gets
# buffers ahead of its root until the mean arrivals agree, on average
# over the slow and fast corners. Each round adds half the estimated
# count, since a buffer adds more delay the nearer it stands to the pin. They stand 100 um apart from the root
# toward the pin, so that they also buffer the trunk, which the tree
# builder leaves as one wire.
proc clock_gap {} {
  set gap 0.0
  foreach corner {slow fast} {
    set gap [expr {$gap + ([mean_clock_arrival core_clk $corner] - [mean_clock_arrival cfg_clk $corner]) / 2}]
  }
  return $gap
}
set dbu [$block getDefUnits]
set root [[lindex [[$block findNet cfg_clk] getITerms] 0] getInst]
lassign [$root getLocation] root_x root_y
set pin_box [[$block findBTerm cfg_clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set trunk [expr {hypot($pin_x - $root_x, $pin_y - $root_y)}]
set gap [clock_gap]
puts [format "cfg_clk arrives %.3f ns before core_clk" $gap]
set delay_count 0
set step 0.07
while {$gap > 0.03 && $delay_count < 40} {
  set count [expr {max(1, int($gap / $step / 2))}]
  set before $gap
  for {set index 0} {$index < $count} {incr index} {
    incr delay_count
    set along [expr {min(1.0, 100.0 * $dbu * $delay_count / $trunk)}]
    set x [expr {($root_x + $along * ($pin_x - $root_x)) / double($dbu)}]
    set y [expr {($root_y + $along * ($pin_y - $root_y)) / double($dbu)}]
    insert_buffer -net cfg_clk -buffer_cell sg13g2_buf_8 -location [list $x $y] \
      -buffer_name cfg_clk_delay_$delay_count -net_name cfg_clk_delayed
  }
  estimate_parasitics -placement
  set gap [clock_gap]
  set step [expr {max(0.02, ($before - $gap) / $count)}]
  puts [format "Added %d cfg_clk buffers, %d in all, cfg_clk now %.3f ns before core_clk" $count $delay_count $gap]
}

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Stop if a register still hangs on a trunk net
set left_on_trunk [dict get [walk_clock_trees] trunk_sinks]
if {[llength $left_on_trunk]} {
  error "[llength $left_on_trunk] registers still hang on trunk nets, such as [pin_name [lindex $left_on_trunk 0]]"
}

# Report the trees as built
report_clock_arrivals
report_clock_latency -clocks {core_clk cfg_clk}
report_clock_skew -setup
report_clock_skew -hold

# Move the port budgets to the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/jericho_pke_func.sdc
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at the slow corner
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer" -verbose

# Repair hold at every corner
# The SRAMs' address and data inputs need up to 1.38 ns of hold at the
# slow corner, so hold is repaired at both corners.
set buffers_before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -verbose
set hold_buffers [expr {[llength [get_cells -quiet hold*]] - $buffers_before}]

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose


# Route the trunk nets at double spacing
# A trunk net runs from a clock pin to the leaf buffers' inputs. The rule
# keeps the width and doubles each layer's spacing, which halves the
# coupling on the long nets that set the insertion delay. It replaces the
# tree builder's rule on the roots, which is the same.
set trunk_rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set layer_rule [odb::dbTechLayerRule_create $trunk_rule $layer]
  $layer_rule setWidth [$layer getWidth]
  $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
}
set trees [walk_clock_trees]
foreach net [dict get $trees trunk] {
  $net setNonDefaultRule $trunk_rule
}
foreach net [concat [dict get $trees trunk] [dict get $trees leaf]] {
  $net setSigType CLOCK
}
puts "Trunk rule on [llength [dict get $trees trunk]] trunk nets, [llength [dict get $trees leaf]] leaf nets"

# Place the spare cells
# About 1% of the cells, in clusters kept clear of the macros' halos, after
# the chains and trees are built so that no spare joins either.
set spares [place_spare_cells 0.01 20.0]
check_placement -verbose

write_db $flow_build/cts.odb

# Report timing after the tree, placement parasitics
estimate_parasitics -placement
set summary [open $flow_build/cts_timing.txt w]
puts $summary "Clock tree, propagated clocks, placement parasitics"
foreach corner {slow fast} {
  puts $summary [format "mean clock arrival at %s: core_clk %.3f ns, cfg_clk %.3f ns" $corner \
    [mean_clock_arrival core_clk $corner] [mean_clock_arrival cfg_clk $corner]]
}
report_clock_arrivals $summary
puts $summary "cfg_clk delay buffers $delay_count"
puts $summary "trunk registers hung on leaf buffers $trunk_registers"
puts $summary "trunk nets on the double-spacing rule [llength [dict get $trees trunk]]"
puts $summary "spare cells [llength $spares]"
puts $summary "worst setup slack at slow [format %.3f [sta::worst_slack -max -corner slow]] ns"
puts $summary "total negative slack at slow [format %.3f [sta::total_negative_slack -max -corner slow]] ns"
puts $summary "worst hold slack at fast [format %.3f [sta::worst_slack -min -corner fast]] ns"
puts $summary "worst hold slack at slow [format %.3f [sta::worst_slack -min -corner slow]] ns"
puts $summary "hold buffers $hold_buffers"
puts $summary "design area [sta::format_area [rsz::design_area] 0] um2, utilization [format %.1f [expr {100 * [rsz::utilization]}]]%"
close $summary
report_clock_latency -clocks {core_clk cfg_clk}
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner slow -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [read [open $flow_build/cts_timing.txt]]
